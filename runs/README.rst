Runs
====

Each row is one run of the flow that decided something. Slack is the worst figure at the slow corner in func mode before routing and over every mode and corner of the sign-off run after it, hold is the worst hold slack at the fast corner, and area is the standard-cell area without the 7,110 um\ :sup:`2` of macros. Records of the runs are in the files named in the last column.

.. csv-table:: Runs of the flow
   :header: run, commit, stage reached, WNS (ps), TNS (ps), hold (ps), overflow, DRC, area (um2), record

   place-5, a117d77, detailed place, +62.3, 0, n/a, n/a, n/a, n/a, first-synthesis.rst
   lanes-3, dfba786, detailed place, +54.0, 0, n/a, n/a, n/a, 7700, first-synthesis.rst
   lanes-5, dfba786, detailed place, +55.9, 0, n/a, n/a, n/a, 7807, first-synthesis.rst
   lanes-7, dfba786, detailed place, +56.6, 0, n/a, n/a, n/a, 7811, first-synthesis.rst
   cts-1, (a), clock tree, +28.7, 0, +14.9, n/a, n/a, n/a, early-drop.rst
   route-1, 7ae0757, GDS, +50.6, 0, +13.0, 0, 0, 8540, route-1.rst
   signoff-1, 37fea7b, whole sign-off, -1.7 (capture), -1.8, +8.3, 0, 0, 8522, signoff-1.rst
   signoff-2, 57d8afe, whole sign-off, -2.9 (capture), -4.8, +6.9, 0, 0, 8536, signoff-2.rst
   signoff-3, bb00cda, SIGNOFF PASS, +32.8, 0, +13.2, 0, 0, 8610, signoff-3.rst
   signoff-4, f7c8f4f, SIGNOFF PASS (release bars), +32.8, 0, +13.2, 0, 0, 8610, signoff-4.rst
   eco-1, be3413d, layout and timing checks (b), +41.0, 0, +13.2, 0, 0, 8610, eco-1.rst
   signoff-5, dd003dc, SIGNOFF PASS (recorded; then release bars), +41.0, 0, +13.2, 0, 0, 8610, signoff-5.rst
   signoff-6, 25a6f2a, SIGNOFF PASS (release bars), +41.0, 0, +13.2, 0, 0, 8610, signoff-6.rst
   hold-1a, (c), ECO stage; slack check, +46.4, 0, +6.6, 0, 0, 8346, hold-1.rst
   hold-1b, (c), ECO stage, +28.0, 0, +7.4, 0, 0, 8328, hold-1.rst
   hold-1c, 7b1a16e, ECO stage; slack check, +46.7, 0, +7.8, 0, 0, 8298, hold-1.rst
   hold-1d, (c), ECO stage, +23.3, 0, +8.1, 0, 0, n/a, hold-1.rst
   signoff-7, 2c87672, SIGNOFF PASS (recorded), +46.7, 0, +7.8, 0, 0, 8298, signoff-7.rst
   signoff-8, 5a69353, SIGNOFF PASS (release bars), +46.7, 0, +7.8, 0, 0, 8298, signoff-8.rst
   signoff-9, c521e7a, SIGNOFF PASS (release bars; release 1.0), +46.7, 0, +7.8, 0, 0, 8298, signoff-9.rst
   hold-2, (d), hold trace; trial without 1618 buffers, +29.5 (e), 0, +7.3 (e), 0, n/a, 8145, hold-2.rst
   exceptions-1, f0945a5, timing of each stage's database, n/a, n/a, n/a, n/a, n/a, 8298, exceptions-1.rst
   peak-clear-1, (f), SIGNOFF PASS (recorded; release 1.1), +46.7, 0, +7.8, 0, 0, 8300, peak-clear-1.rst
   signoff-10, dc97009, SIGNOFF PASS (release bars; releases 1.0 and 1.1), +46.7, 0, +7.8, 0, 0, 8298 and 8300, signoff-10.rst
   rebuild-1, dc97009, make signoff of releases 1.0 and 1.1 from a fresh clone (g), +46.7, 0, +7.8, 0, 0, 8298 and 8300, README.rst
   power-1, dc97009, power and area by class of release 1.1, n/a, n/a, n/a, n/a, n/a, 8300, power-1.rst
   register-census-1, 374cba0, register loads under the workload; gated RTL, n/a, n/a, n/a, n/a, n/a, n/a, register-census.rst
   register-census-2, 461844a, register loads under the workload; release 1.2 RTL, n/a, n/a, n/a, n/a, n/a, n/a, register-census.rst
   gate-activity-1, (j), 32 clock gates against their model under four bench tests; mutant 20 caught, n/a, n/a, n/a, n/a, n/a, n/a, ../tests/mutants/README.rst
   recovery-1, (h), seven trial layouts of the gated RTL, +33.8 (e), 0, +8.0 (e), 0, 0, 7675, recovery-1.rst
   signoff-11, 87b6e55, whole sign-off (recorded) (i); faults 12 of 13, +43.2, 0, +5.5, 0, 0, 7675, README.rst
   signoff-12, 87215ca, SIGNOFF PASS (release bars; release 1.2); hand-off read-back and own equivalence failed, +43.2, 0, +5.5, 0, 0, 7675, signoff-12.rst
   signoff-13, 05aaa7a, SIGNOFF PASS (release bars; release 1.2); every own check and the signed hand-off passed, +43.2, 0, +5.5, 0, 0, 7675, signoff-13.rst
   spares-1, f20e495, GDS; first layout with spare islands; clk 286.9 to 356.5 ps at SS and 2035 hold buffers, +42.4 (e), 0, +8.1 (e), 0, 0, n/a, signoff-15.rst
   spares-2, (k), GDS; trim that never weakens the buffers behind a gate; clk up to 329.6 ps and 1951 hold buffers, +35.8 (e), 0, +8.1 (e), 0, 0, n/a, signoff-15.rst
   spares-3, 9372dda, whole sign-off (not recorded); all but the goal hold_slack_ns; faults 15 of 15, +59.0, 0, +6.3, 0, 0, 7798, signoff-15.rst
   eco-2, (l), ECO on the sign-off's parasitics at an 8 ps margin; sign-off timing only, +59.0, 0, +7.6, 0, 0, n/a, signoff-15.rst
   signoff-14, f698b39, SIGNOFF PASS (recorded; release 1.3's layout), +59.0, 0, +8.6, 0, 0, 7803, signoff-15.rst
   signoff-15, 4b3439a, SIGNOFF PASS (release bars; release 1.3); every own check and the signed hand-off passed, +59.0, 0, +8.6, 0, 0, 7803, signoff-15.rst
   pairs-dropped-1, (m), metal-only ECO pairs_dropped on release 1.3; own checks and sign-off without the function group and faults, +50.1 (e), 0, +9.1 (e), 0, 0, 7803, pairs-dropped-1.rst
   signoff-16, 2326dec, release run of release 1.4; release 1.3 SIGNOFF PASS; ECO configuration failed (report lost), +59.0, 0, +8.6, 0, 0, 7803, signoff-17.rst
   signoff-17, e3817a7, SIGNOFF PASS (release bars; releases 1.3 and 1.4); every own check and both signed hand-offs passed, +59.0, 0, +8.6, 0, 0, 7803, signoff-17.rst
   census-1, 5886af3, global route at 0.9 ns; release 1.4's RTL with release 1.3's flow; 4 endpoints under 25 ps in func and 5 in capture, +21.3 (n), 0, +8.0 (n), n/a, n/a, n/a, census-1.rst
   census-2, b7a0ff0, global route at 0.9 ns; the grade's RTL and flow; no endpoint under 25 ps in func or capture, +40.6 (o), 0, n/a, n/a, n/a, n/a, census-2.rst
   signoff-18, (p), SIGNOFF PASS (recorded; the 0.9 ns grade); own checks of the layout passed, +54.5, 0, +9.1, 0, 0, 7923, signoff-19.rst
   signoff-19, ffd38a8, SIGNOFF PASS (release bars; release 1.5); every own check and the signed hand-off passed, +54.5, 0, +9.1, 0, 0, 7923, signoff-19.rst

Area is the placed standard-cell area with scan flops, without taps. (a) The first clock-tree run used the working tree between commits a117d77 and dfba786, with 5 lanes. (b) Run eco-1 set the ECO stage's setup margin to 25 ps on make's command line and left the RTL checks out; its goals check failed for want of the bench's figure. (c) Runs hold-1a, hold-1b and hold-1d changed settings of commit 7b1a16e's parent or of 7b1a16e itself in a copy: margin 8 alone, margin 8 with padding of missing ends only, and 7b1a16e without the router's crosstalk repair; slacks of hold-1b and hold-1d are the ECO stage's on extracted wires, the others sign-off's. (d) Run hold-2 traced the layout of release 1.0 (run signoff-9) and tried a copy without the hold buffers beyond the margin; it changed no file of the flow. (e) Flow timing on extracted wires, worst over the four modes, not sign-off's. (f) Run peak-clear-1 ran the configuration of release 1.1 on the working tree after commit 089781e, with the bench patch of commit 6f88209 not yet committed. (g) Run rebuild-1 gave both final DEFs the checksums of the releases and failed one planted fault in each configuration, whose reference run failed in the sign-off's copy of a project over 3 GB. (h) Trials 1 to 3 ran in copies of commits 2702552 and 72f7027 with changes not yet committed, trials 4 to 7 on the working tree between 0eef76d and the commit of release 1.2; the figures are those of trial 7. (i) Run signoff-11 recorded the figures of commit 87b6e55's layout. The reference run of the planted fault ``clock_tree_weak`` failed there, since placement estimates read the tree up to 365 ps, and the fault judges against 380 ps since. (k) Run spares-2 ran commit 9372dda's parent with the rule that the trim never weakens a buffer, in a copy; run spares-3 is the layout of 9372dda, whose second trim pass gave ``clk`` 287.1 to 323.7 ps and 1,597 hold buffers. (l) Run eco-2 ran commit 85bb252's ECO stage (parasitics from the sign-off's extractor, hold judged at TT, margin 8 ps) on the layout of run spares-3 in a copy, with the sign-off's checks slack and corners only. (m) Run pairs-dropped-1 ran the working tree between commits 35dac3a and 83132ec, whose ECO gives the same wiring. (j) Run gate-activity-1 ran ``make gate-activity`` on the working tree between commits 05aaa7a and d53adce, with the check as committed in d53adce; the CI rehearsal of commit 9df5b8f gave the same figures. (n) Slack at SS in func and hold at FF from the flow's estimates on global routes, at 0.9 ns. (o) Slack at SS in func from the census on global routes made again. (p) Run signoff-18 ran commit 1aad2d0 with release 1.5's goals, which the next commit holds; its layout is that of commit b7a0ff0.
