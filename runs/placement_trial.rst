Placement of the trial netlist
==============================

The flow ran from a clean build folder through synthesis, floorplan, scan swap, stitching and
placement on the RTL of commit 060c396 (``STREAM_ENTRIES`` = 20), with four threads
(``make FLOW_DIR=build/trial_flow SYNTH_DIR=build/trial_synth
SYNTH_NETLIST=build/trial_synth/pfe.v place picture check-floorplan``). It took 93 s.

==========================  ========================================================
synthesized instances       26,076 (8,422 registers, 10,182 um2 with the SRAMs)
floorplan                   die 217.08 x 108.54 um, core 212.76 x 104.22 um
placed instances            32,745 components: 29,106 cells, 3,631 taps, 8 macros
utilization                 51.2% after detailed placement
scan chains                 clk: six chains of 1,296 or 1,297 flops; mesh_clk: 320, 321
congestion                  a global route of a copy showed no overflow
==========================  ========================================================

Timing at SS with ideal clocks, placement parasitics, 5% OCV and 30 ps of uncertainty, from
``pfe_placed_timing.rpt``:

==========  ==============  =========  ====================================================
clock       setup WNS (ps)  TNS (ps)   worst path
==========  ==============  =========  ====================================================
clk         +54.6           0          ``u_data_path.stage_head_slot`` to the pseudo-LRU bits
mesh_clk    +331.8          0          mesh reset synchronizer to the east stage
==========  ==============  =========  ====================================================

Hold at FF before the clock tree: -18.5 ps, which the tree and its repair are to mend. The
limit for this stage was -55 ps on ``clk`` and -50 ps on ``mesh_clk``, so no RTL path needed
to be shortened. The worst ``clk`` path runs from the fill staging head through the tracker's
32:1 read of the fill's line, the same-set hold compare and the tag-port grant into the
pseudo-LRU update; it is the tag loop's fill branch, and it has about 5% of the period in
hand.

The 16-entry netlist of the RTL just before commit e80cb45, placed the same way earlier, gave +63.2 ps on ``clk``
and +363.5 ps on ``mesh_clk``; the four extra stream entries cost about 9 ps.

Not run at this stage: clock trees, routing, extraction and sign-off timing. The picture in
``pfe_placed.png`` is drawn from this run's placed DEF by ``flow/picture.tcl``
(``PICTURE_WIDTH=1000``).
