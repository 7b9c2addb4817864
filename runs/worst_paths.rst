Worst paths of the signed layout
================================

Both paths come from sign-off's slack reports on the signed layout (``pfe_eco`` with the RTL of
84a076e and the flow of 554389d, built from commit 8e36349, judged by ``signoff run signoff/pfe.toml -j 8
--only slack,power --out build/so_before``; ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``).
The run gave the recorded figures again: setup +97.6 ps at SS, hold +13.5 ps at FF and +37.3 ps
at SS, power 55.28 mW. Times are in ps, capacitances in fF.

Worst setup path, ``func`` at SS
--------------------------------

The stream table's candidate register ``cand_la[17]`` is compared with the lines of the 32
tracker entries (the duplicate check), the result is combined with the queue's own compares into
the insert decision, and the insert clears the wait counter of the free slot that it takes, here
slot 7 (``slot_wait[7][3]``). The RTL of this path did not change after the first sign-off.

===================================  ======  ======  ====  =====  =======
stage                                cell    fanout  cap   delay  arrival
===================================  ======  ======  ====  =====  =======
launch clock at ``cand_la[17]/CLK``                               237.8
``cand_la[17]`` clock to QN          SDFHx2  1       0.7   69.0   306.8
inverter                             INVx1   5       4.1   33.5   340.3
candidate bit, repair inverter 1     INVx4   24      24.1  40.3   380.5
candidate bit, repair inverter 2     INVx2   23      15.2  62.6   443.1
candidate bit, repair inverter 3     INVx2   22      14.0  63.9   507.0
tracker line compare                 AO32    1       0.5   69.4   576.4
tracker line compare                 AO221   1       0.6   48.6   625.1
tracker line compare                 OR5     1       3.2   94.2   719.3
tracker line compare                 OR5     1       2.0   85.7   805.0
live and match of the 32 entries     OA33    1       0.7   69.9   874.8
live and match of the 32 entries     OA331   1       0.7   24.5   899.3
insert (valid, free, not tracked)    AND3    1       0.6   17.4   916.7
insert                               AND3x2  8       7.2   26.8   943.5
insert, with the queue compares      AND5    6       4.5   41.2   984.7
insert, with the reset               OR2x2   3       6.5   38.0   1022.8
slot 7 priority and counter mux      AO21    3       2.9   34.6   1057.4
slot 7 priority and counter mux      AOI21   2       1.1   20.3   1077.7
slot 7 priority and counter mux      AND2x2  4       2.1   29.2   1107.0
slot 7 priority and counter mux      AO221   3       1.4   29.4   1136.4
slot 7 priority and counter mux      AO32    1       0.6   38.9   1175.3
arrival at ``slot_wait[7][3]/D``                                  1175.3
===================================  ======  ======  ====  =====  =======

The capture clock reaches ``slot_wait[7][3]/CLK`` at 1315.2 ps (204.2 ps of insertion over five
buffers); 30.0 ps of uncertainty, 11.4 ps of reconvergence credit and a setup time of 23.6 ps
give a required time of 1273.0 ps and a slack of +97.6 ps. The launch clock takes 237.8 ps, so
the capture clock comes 33.6 ps earlier than the launch clock, and the reconvergence credit
returns 11.4 ps of that. Of the 937.5 ps of data path, the three inverters that carry the
candidate bit take 166.8 ps (fanout 24, 23 and 22) and the two OR5 gates of the compare
179.9 ps.

Worst hold path, ``func`` and ``shift`` at FF
---------------------------------------------

A fill link data bit (``fill_data[197]``) goes through its port buffer and a hold buffer that
the repair after the clock tree added, into beat 0 of staging line 1. The input delay is 0 from a
reference register clock pin inside the tree, which sign-off reads early (0.95). The capture
register sits behind the beat-0 clock gate of line 1 and is read late (1.05). An input path gets
no reconvergence credit.

==========================================  =====  ======  ===  =====  =======
stage                                       cell   fanout  cap  delay  arrival
==========================================  =====  ======  ===  =====  =======
reference pin ``g_slot[5].line_q[30]/CLK``                             124.6
input delay                                                     0.0    124.6
``fill_data[197]`` pin                             1       1.1  1.5    126.1
port buffer ``input5110``                   BUFx3  1       7.9  14.5   140.6
hold buffer ``hold9272``                    BUFx2  4       3.9  28.5   169.1
arrival at ``gen_stage[1].beat0[197]/D``                               169.8
==========================================  =====  ======  ===  =====  =======

The reference pin is clocked through five buffers and a queue slot's clock gate, read early.

The capture clock reaches ``gen_stage[1].beat0[197]/CLK`` at 142.9 ps, through the root, a
leaf buffer, the line's beat-0 clock gate and three more buffers, 18.3 ps after the reference
pin. With 8.0 ps of uncertainty and a hold time of 5.4 ps the required time is 156.4 ps and the
slack +13.5 ps. The hold buffer drives three of the bit's four staging registers and the ECO
buffer in front of the fourth (``gen_stage[0].beat1[197]``). The ECO round added no cell to this
path: it read the endpoint at 19.0 ps on its own parasitics, above its 18 ps target, while
sign-off's parasitics give 13.8 ps with the flow's timer.

Setup from +74.0 ps to +97.6 ps
-------------------------------

Between the first full sign-off (RTL of 060c396, flow of 0095d60) and the second (RTL of
84a076e, flow of 554389d) the committed place and route scripts, the constraints, the tool
versions in ``tools/README.rst`` and the timing settings of sign-off stayed the same; the flow
gained only the ECO round and the views. The RTL changed twice: the precharge bank mask (e3ccb1e,
candidate queue and issue unit) and the hit-read-first rule (84a076e, tag pipe and data path).
Neither touches the candidate's duplicate check above, and the second only adds a term to the
fill grant.

We rebuilt both earlier layouts from clean clones at four threads (``make finish`` at commits
5aeb6af and e3ccb1e) and judged each with ``signoff run signoff/pfe.toml -j 8 --only slack``
(``build/so_old``, ``build/so_mid``). Both rebuilds gave the recorded figures again: setup
+74.0 and +64.4 ps, hold +6.4 and +8.3 ps at FF. The table gives the worst path of each path
group at SS, timed by the flow's timer on OpenROAD's extraction of each final DEF (which equals
sign-off's); sign-off's own figure follows where its report lists the path.

=============================================  ===========  ===========  =============
path group (``func``, SS, ps)                  060c396      e3ccb1e      84a076e
=============================================  ===========  ===========  =============
fill loop, ``stage_head_slot`` to pseudo-LRU   70.5 (74.0)  105.1        116.0
stream table ``previous_entry`` to an entry    75.9 (76.1)  74.2         116.0
``stage_head_slot`` to a data SRAM address     83.4         117.4        97.2 (102.0)
configuration register to a stream entry       89.1         64.0 (64.4)  104.3 (104.3)
candidate to a wait counter (duplicate check)  125.3        114.5        97.2 (97.6)
**sign-off's worst**                           **74.0**     **64.4**     **97.6**
=============================================  ===========  ===========  =============

The worst path changed group with each build, and groups moved by up to 42 ps from one build
to the next, whether their RTL changed or not. The configuration register to a stream entry
went from 89.1 to 64.0 and then to 104.3 ps with no change to the stream table or the
configuration unit, and the candidate's duplicate check into a slot's wait counter went from
125.3 to 114.5 and then to 97.2 ps with no change to its logic. The fill loop, the worst path of the first run, is 45.4 ps
faster in the signed layout although the hit-read-first rule added a term to it. Synthesis mapped
it to other cells (24 stages in both, with a fanout of 53 and one of 71 in the signed layout),
and the clock tree gave most of the gain: the launch clock comes 12.6 ps earlier and the
required time 19.3 ps later (the capture clock 28.6 ps later, less 9.3 ps of reconvergence
credit), against 13.5 ps from the data path. The ECO round took 0.2 ps (97.2 ps on the final
layout, 97.0 ps after the round, flow's timer).

So the rise from +74.0 to +97.6 ps is the spread of synthesis, placement and clock tree between
builds of slightly different RTL, not a property of either RTL change, and the next small change
can take back as much: the build in between came out at +64.4 ps. The block's setup margin is
better read as about +64 ps, the worst of the three builds.

The flow's timer reads the worst paths of the second and third builds within 0.7 ps of
sign-off, and the first build's fill loop and the signed build's SRAM address path 3.5 and
4.8 ps worse. The flow's own stage reports read setup 12 to 22 ps worse than sign-off
(+61.7, +51.2 and +75.9 ps for the three routed layouts), because their extraction gives the
nets about a fifth more capacitance.
