STATUS change
=============

Release 1.2.1 adds the sticky ``STATUS`` bit at configuration address 0x05 to the signed layouts
of release 1.2, in metal alone (``doc/spec.rst``, Metal-only change: STATUS). The sources of
release 1.2 stay as they are. ``make status-copies`` applies the patches here to copies of
``rtl/`` and ``tb/`` in ``build/status/``, and stops when one of them no longer applies exactly.

============================  =================================================================
File                          What it holds
============================  =================================================================
``rtl.patch``                 the register in ``pfe_config``, its set term from the staged
                              slots' flags, and the 0x05 decode in the write and read paths
``tb.patch``                  the reference model's ``STATUS`` and the testbench cases
``pfe.changes``               the spare pins of ``pfe`` and the nets they join
``pfe_1000.changes``          the same for ``pfe_1000``
============================  =================================================================

A line of a change list names a spare cell's pin and the net it joins. A net of the release keeps
its name; a new net is called ``status_*``; ``@CELL/PIN`` stands for the net on that pin. The two
pins of the AO32 that carry the configuration side of payload bit 0 are the only pins of release
cells in the lists. ``make status-eco`` maps the lists onto the signed database, and
``make status-check`` holds every listed pin to its net.

Spares used
-----------

=========  =======================================  =======================================
grade      cluster (centre, um): cells              role
=========  =======================================  =======================================
pfe        75 (67.5, 49.2): inv 0 and 1, oai22 0    set term beside the four source flags
pfe        125 (108.2, 77.8): nand2 0, inv 0,       address 0x05, write, clear and hold
           nor2 0 and 1
pfe        123 (108.2, 58.9): nor2 0 and 1          next state with the controller reset
pfe        124 (108.2, 68.4): flop 1, nor2 0 and    the register, and the read data ahead of
           1, inv 0                                 the way select
pfe_1000   75 (67.5, 58.9): inv 0 and 1             inverters beside the in-flight flags
pfe_1000   99 (76.2, 67.8): oai22 0                 set term beside the full flags
pfe_1000   125 (108.2, 87.3): nand2 0, inv 0,       address 0x05, write, clear and hold
           nor2 0 and 1
pfe_1000   124 (108.2, 77.8): nor2 0 and 1          next state with the controller reset
pfe_1000   111 (101.9, 68.4): flop 1, nor2 0 and    the register, and the read data ahead of
           1, inv 0                                 the way select
=========  =======================================  =======================================

Each grade uses 13 spare cells: one flop, four inverters, six NOR2, one NAND2 and one OAI22.
