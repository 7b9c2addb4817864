Release sign-off: SIGNOFF PASS
==============================

After the second sign-off (``runs/second_signoff.rst``) the block changed in four ways before
the release. The RTL lets a fill give way to a hit read only in the cycle after its beat 1
(DR-16, commit 08c974a). The floorplan rounds the die width down to 217.008 um, a multiple of
the 0.144 um common pitch of the M3 and M5 tracks, and the core to whole sites, so that copies
abut on the tracks (d45fb56, 22734bb). ``mesh_clk`` and ``mesh_rst_n`` moved from the west edge
to the north edge, where an abutted neighbour cannot cover them (d45fb56). The hold ECO round
reads sign-off's parasitics and pads only the endpoints under its 15 ps margin (034cb04,
c959668; ``runs/hold_eco.rst``). The views gained the opened abstract, the shift models and the
chip SDCs (bddf5a3), and the timing models' clock-to-output arcs now carry the derates
(5b586c5).

The layout
----------

A clean clone of 22734bb ran ``make views`` at four threads, from synthesis to the views in
about 10 minutes beside other jobs. Flow report (ps, SS setup, the round's parasitics equal
sign-off's):

========================  =============  ==============  ====================================
flow report (ps)          routed         after the ECO   note
========================  =============  ==============  ====================================
clk setup, SS             +57.9          +75.5           routed on the flow's own extraction
clk hold, SS / FF         +19.4 / +10.7  +26.0 / +15.0
mesh_clk setup, SS                       +315.5
mesh_clk hold, SS / FF                   +40.2 / +15.1
ECO cells                                217             0 unchanged cells moved
========================  =============  ==============  ====================================

The ECO round added 217 hold buffers, moved no unchanged cell and routed them with 0 router and
0 antenna violations. The project's own checks passed on this layout: ``check-floorplan``,
``check-views`` (0 failures), ``check-layers`` (0 failures), ``xcheck``, ``scan-shift`` (8
chains, 8,422 flops) and ``slvt-share`` (877 of 39,761 instances SLVT, 2.21%).

Sign-off with the record
------------------------

``signoff run signoff/pfe.toml -j 8 --record --out build/signoff/record`` in that clone, 29
minutes. The lines of the report:

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       4 of 4 items passed
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pfe: 30 passed; not applicable: antenna, rebuilt, levels, record

``--record`` cannot be combined with ``--release`` ("CI and releases compare figures with the
record"), so the release run below ran on the recorded figures.

The release run
---------------

``make signoff`` on a clean clone of the release commit 79743ec, with an empty build folder,
rebuilt the layout (its DEF and GDS byte for byte those of the recorded run), ran ``signoff run
signoff/pfe.toml -j 8 --release --out build/signoff/full`` and then the project's own checks on
the signed layout. It ended with exit code 0 after 44 min 22 s. The release bars found nothing
open (``signoff/pending`` is empty), and every figure lay within the record's 2%.

::

    PASS  lock        2 of 2 items passed
    PASS  size        2 of 2 items passed
    PASS  design      14 of 14 items passed
    PASS  structure   7 of 7 items passed
    PASS  placement   4 of 4 items passed
    PASS  grid        7 of 7 items passed
    PASS  equiv       6 of 6 items passed
    PASS  parasitics  3 of 3 items passed
    PASS  electrical  13 of 13 items passed
    PASS  slack       36 of 36 items passed
    PASS  corners     11 of 11 items passed
    PASS  frozen      7 of 7 items passed
    PASS  crossings   3 of 3 items passed
    PASS  lvs         7 of 7 items passed
    PASS  bench       16 of 16 items passed
    PASS  coverage    3 of 3 items passed
    PASS  power       4 of 4 items passed
    PASS  routing     6 of 6 items passed
    PASS  macros      11 of 11 items passed
    PASS  exceptions  3 of 3 items passed
    PASS  constrained 19 of 19 items passed
    PASS  clocks      16 of 16 items passed
    PASS  sdc         23 of 23 items passed
    PASS  ir          2 of 2 items passed
    PASS  gatesim     24 of 24 items passed
    PASS  drc         3 of 3 items passed
    PASS  mutants     2 of 2 items passed
    PASS  rtl         6 of 6 items passed
    PASS  goals       5 of 5 items passed
    PASS  faults      4 of 4 items passed
    PASS  record      25 of 25 items passed
    SIGNOFF PASS pfe: 31 passed; not applicable: antenna, rebuilt, levels

    XCHECK PASS: control outputs known from controller edge 7 and mesh edge 10 to the end
    floorplan check: all passed
    layers: build/flow/pfe_eco.gds and build/flow/pfe_eco.def, 0 failures
    views: 0 failures
    SCAN SHIFT PASS: 8 chains, 2850 shifts
    slvt share: 877 of 39761 instances are SLVT (2.21%), limit 25%
    SLVT SHARE PASS

Its figures equal those of the recorded run in the table below.

==================================  ===================  ===================
figure                              second sign-off      release layout
==================================  ===================  ===================
setup, func SS                      +97.6 ps             +75.8 ps
hold, FF / SS (both modes)          +13.5 / +37.3 ps     +15.0 / +26.3 ps
port skew                           24.9 ps              24.7 ps
static IR drop, worst rail          2.67%                2.66%
power on the workload at SS         55.3 mW              54.8 mW
synthesized cells                   26,129               26,178
ECO cells                           1,679                217
die                                 217.08 x 108.54 um   217.008 x 108.54 um
die area (goal at most 23,562 um2)  23,562 um2           23,554 um2
standard-cell area                  6,281 um2            6,163 um2
wire length                         381,417 um           343,749 um
mutants, all / control              30 of 30 / 20 of 20  30 of 30 / 20 of 20
lines and branches covered          100% / 100%          100% / 100%
==================================  ===================  ===================

Setup fell by 21.8 ps to +75.8 ps. The worst path is the fill loop again, from the staging
head pointer ``stage_head_slot`` through the fill grant to a set's pseudo-LRU bit (``plru[54][0]``
and ``plru[5][0]``), which was also the worst path of the first sign-off (+74.0 ps). The DR-16
change puts ``stage_fresh``, selected by that pointer, into the give-way term of the grant. The
three earlier builds already spread by 33 ps on their worst paths (``runs/worst_paths.rst``), so
the block's setup margin is still best read as about +64 to +76 ps. Hold at SS fell with the
ECO's buffer count, because fewer endpoints carry a buffer that they did not need.

What was not run
----------------

The trial top (``runs/trial_top.rst``) is not part of ``signoff``; its DRC, LVS and IR drop
were not run. The SRAM figures remain estimates from typical views and stated powers.
