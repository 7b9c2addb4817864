Runs
====

One row for each run that decided something. Setup and hold slack are the worst of both
clocks at the stage named (ideal clocks before the tree), in ps; area is the standard-cell
area in um2 without taps, SRAMs or fill.

=========  ==========  =============  ==========  ========  ==========  ========  =====  =======  ===============================
commit     stage       setup WNS      setup TNS   hold      overflow    DRC       cells  area     record
=========  ==========  =============  ==========  ========  ==========  ========  =====  =======  ===============================
8ffce4d    synthesis   by estimate    --          --        --          --        24703  4,174    first_synthesis.rst (16 entries)
8ffce4d    synthesis   by estimate    --          --        --          --        25892  4,356    first_synthesis.rst (20 entries)
e80cb45*   placement   +63.2          0           -18.5     none        not run   27887  --       placement_trial.rst (16 entries)
060c396    placement   +54.6          0           -18.5     none        not run   29106  5,232    placement_trial.rst (20 entries)
0095d60    routed      +74.0          0           +6.4      none        0         38697  6,090    full_signoff.rst (sign-off)
e3ccb1e    routed      +64.4          0           +8.3      none        0         39828  6,164    second_signoff.rst (layout checks)
3c3a5c6    ECO         +97.6          0           +13.5     none        0         41350  6,281    second_signoff.rst (SIGNOFF PASS)
c959668+   ECO         +97.8          0           +15.0     none        0         39961  6,180    hold_eco.rst (ECO change)
22734bb    ECO         +75.8          0           +15.0     none        0         39753  6,163    release_signoff.rst (SIGNOFF PASS)
828ef4c    ECO         +75.8          0           +15.0     none        0         39753  6,163    release_1_0_1.rst (SIGNOFF PASS)
fae7bea    ECO         +46.2 (1 ns)   0           +15.0     none        0         --     --       grade_1000_first.rst (pfe_1000)
9cd438f    ECO         +86.4 (1 ns)   0           +15.0     none        0         --     --       grade_1000.rst (build 4, die grew)
1ff29e8    ECO         +161.2         0           +15.0     none        0         42071  6,409    release_1_1.rst (pfe, SIGNOFF PASS)
1ff29e8    ECO         +70.7 (1 ns)   0           +15.0     none        0         41958  6,422    release_1_1.rst (pfe_1000, SIGNOFF PASS)
9796ab3    ECO         +119.4         0           +15.0     none        0         --     --       release_1_1_1.rst (pfe, SDC only)
9796ab3    ECO         +60.6 (1 ns)   0           +15.0     none        0         --     --       release_1_1_1.rst (pfe_1000, SDC only)
595d9df    ECO         +136.7         0           +14.9     none        0         42004  6,437    release_1_1_1.rst (pfe, SIGNOFF PASS)
595d9df    ECO         +48.2 (1 ns)   0           +15.0     none        0         41994  6,406    release_1_1_1.rst (pfe_1000, SIGNOFF PASS)
e3a45ba    ECO         +121.7         0           +14.6     none        0         46901  7,043    release_1_2.rst (pfe, SIGNOFF PASS)
e3a45ba    ECO         +62.5 (1 ns)   0           +15.0     none        0         45433  6,940    release_1_2.rst (pfe_1000, SIGNOFF PASS)
4b6a487    metal ECO   +121.7         0           +14.3     none        0         46901  7,043    release_1_2_1.rst (pfe_status, SIGNOFF PASS)
4b6a487    metal ECO   +61.3 (1 ns)   0           +15.0     none        0         45433  6,940    release_1_2_1.rst (pfe_1000_status, SIGNOFF PASS)
42f3a6d    metal ECO   +120.1         0           +14.6     none        0         46901  7,043    release_1_2_2.rst (pfe_offered, SIGNOFF PASS)
42f3a6d    metal ECO   +60.9 (1 ns)   0           +14.9     none        0         45433  6,940    release_1_2_2.rst (pfe_1000_offered, SIGNOFF PASS)
=========  ==========  =============  ==========  ========  ==========  ========  =====  =======  ===============================

\* The first 16-entry placement ran on the RTL just before it was committed as e80cb45; the
units changed after it only in one port rename.

\+ The ECO change on the signed RTL and flow (84a076e, 554389d); sign-off ran its layout and
timing checks only.

Rows marked (1 ns) are of the grade ``pfe_1000``, with ``clk`` at 1.0 ns. Its first two rows are
the flow's timing on sign-off's extraction (``make slack-groups``), not sign-off's, and the cell
counts of those builds were not kept.

The two rows of 9796ab3 are the flow's timing after the ECO round, the worst of both clocks
(``mesh_clk`` in ``pfe``), on the released RTL with only the new output delay of ``mesh_out``.
