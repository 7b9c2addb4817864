Offered write change
====================

Release 1.2.2 mends the waiting-write drop on the signed layouts of release 1.2.1, in metal
alone (``doc/spec.rst``, Metal-only change: offered write). A fill is now also dropped when a
demand write to its line was offered on the request link at the edge that starts its tag-write
cycle, accepted or held off by ``req_ready``. The sources of releases 1.2 and 1.2.1 stay as they
are. ``make offered-copies`` applies the patches of ``eco/status/`` and then those here to copies
of ``rtl/`` and ``tb/`` in ``build/offered/``, and stops when one of them no longer applies
exactly.

============================  =================================================================
File                          What it holds
============================  =================================================================
``rtl.patch``                 the register ``offered_q`` of ``req_valid`` in ``pfe_req_in`` and
                              the port term of the waiting-write drop
``tb.patch``                  the reference model's drop rule and the testbench case
``pfe.changes``               the spare pins of ``pfe`` and the nets they join
``pfe_1000.changes``          the same for ``pfe_1000``
============================  =================================================================

The lists have the form of those in ``eco/status/``. New nets are called ``offered_*``. The one
pin of a release cell in each list is the input of the waiting-write drop that took the
accepted write, which now takes the offered write.

Spares used
-----------

=========  =======================================  =======================================
grade      cluster (centre, um): cells              role
=========  =======================================  =======================================
pfe        151 (128.8, 105.1): buf 0, inv 0 and 1   delay of ``req_valid`` for hold at the
                                                    flop
pfe        152 (128.8, 105.9): buf 0, inv 0 and 1,  more delay, ``offered_q`` beside the
           flop 0, nor2 0                           ``req_valid`` buffer, and kind bit 0
pfe        150 (120.0, 86.5): nor2 0, nand2 0       kind bits 2 and 1, and the inverted term
                                                    for the drop's AO221
pfe_1000   139 (118.4, 105.9): buf 0, inv 0 and 1   delay of ``req_valid`` for hold at the
                                                    flop
pfe_1000   127 (108.2, 105.9): flop 0, nor2 0,      ``offered_q`` and kind bit 0
           inv 0
pfe_1000   138 (116.7, 96.7): nand2 0               kind bits 2 and 1
pfe_1000   113 (98.1, 88.6): nor2 0                 the term beside the drop's AND2
=========  =======================================  =======================================

``pfe`` uses ten spare cells (one flop, two buffers, four inverters, two NOR2 and one NAND2) and
``pfe_1000`` eight (one flop, one buffer, three inverters, two NOR2 and one NAND2), on top of
the 13 of each grade that ``STATUS`` uses.
