Whole sign-off run 8, commit 5a69353, release bars
==================================================

The run checked out commit 5a69353 into an empty folder beside the locked limits, with an empty build folder, and ran ``make signoff SIGNOFF_FLAGS="--release -j 8"``. That one command built the layout from the RTL, ran the own checks, built and read back the hand-off views from the same build, and ran the sign-off command under its release bars, where any open item fails. It took 2,465 s (41 minutes): about 3 minutes for the flow, about 14 for the own checks and the hand-off views, and about 24 for the sign-off command. The layout's DEF had the same checksum as that of run signoff-7, and every figure equalled that run's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        96 of 96 items passed, 665 s
   PASS  ir           2 of 2 items passed, 827 s
   PASS  drc          3 of 3 items passed, 1084 s
   PASS  mutants      2 of 2 items passed, 1206 s
   PASS  rtl          7 of 7 items passed, 1232 s
           note: not a full proof: 4 of 32157 compare points rest on 20000 random cycles (u_transform.row_two_narrow[0][0][0][10], ...)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 48 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_block=8 synth_cells=50808 die_area_um2=28016 core_area_um2=26583 cell_area_um2=8297.8
            wire_length_um=3.6964e+05 power_mw=54.299 period_ns=1 setup_slack_ns=0.046676 hold_slack_ns=0.007801
            timed_endpoints=86777 exceptions=58 excepted_endpoints=3404 max_delays_ns=9
   SIGNOFF PASS slice_encoder: 31 passed; not applicable: frozen, antenna, levels

The own checks all passed in the same run: the floorplan and chain rules on the routed layout, the clock report at SS, TT and FF (clk 277.2 to 302.0 ps with 24.8 ps of skew at SS), the SLVT share (2.0%), the chain shift of all 12 chains with their order, BIST through the TAP, the four-state reset check, the equivalence of the routed netlist with the RTL (EQUIVALENT in 23 s), the five mutant proofs and the hold census.

The hand-off views were built from that build and read back:

.. code-block:: text

   lef check: passed; 280 signal pins (north 117, south 30, east 67, west 66), 82 supply shapes, obstructions on M1 M2 M3 M4 M5 M6 M7
   lef check without one VDD strap: FAIL VDD on M8: 17 shapes against 18 straps in the DEF, 1 missing, 0 extra
   readback func delivered unmatched 0 unconstrained 0 setup 47.42 hold 26.70
   readback shift delivered unmatched 0 unconstrained 0 setup 292.82 hold 26.70
   readback capture delivered unmatched 0 unconstrained 0 setup 29.50 hold 26.70
   readback bist delivered unmatched 0 unconstrained 0 setup 29.50 hold 26.70
   SS     worst difference -16.07 ps at s_axi_araddr[2], 0 outside +2/-20 ps
   TT     worst difference -11.43 ps at s_axi_araddr[2], 0 outside +2/-20 ps
   FF     worst difference -8.62 ps at s_axi_araddr[2], 0 outside +2/-20 ps

.. code-block:: text

   slice_encoder hand-off views
   commit 5a6935391a735b79db18d43de1ee6cabeb607b4e (5a6935391a73, clean)
   layout 663fa75a2fc062ca717d5b6d643d512313d59bd9a08be13fa02535c135a79146 final.def

   slice_encoder.gds           77687908  f76cc095cb953a9de9fb3005d5c2d0a1fda8660565d4b590347ceb86b35ef916
   slice_encoder.lef              47721  882f54d3aba04b59d52de8dda9b670de78d62078f794abc6d260af861532fe05
   slice_encoder.v             10008910  601024b0990e0d9367f2c91d43ea15946ec82ede9abdc9774a5de6bcbc5fb78a
   slice_encoder.spef          66903974  8a6ae0c90a1ec4bc77c999ec4344685eeec463633dbb2c511d4b46346b37195b
   slice_encoder_ss.lib          750568  bf09d4a5305c64d13bc19f8fb11f0f14679f2c7687e2608dad9f8e7d41fafaea
   slice_encoder_tt.lib          736156  3d7dcb73f10df94b8c22f8349a42854543bc86c505f20813f322014e23dd2f2d
   slice_encoder_ff.lib          726656  d3dda219d1c75ed060e92c7f94f9e03ac28014e20595617667b2e021e221963f
   scan_chains.txt               695836  835f2dfbb33b326768c00b8a1b2a81f3e191006a6c2684459d8b9350413de5fb
   constraints/func.sdc            5845  d127fc032ce9b1b20d2120e3e42c2fadfa0093787251eda24552b81e3c49ce08
   constraints/shift.sdc           4596  db39cc1b575861aaeceddf2367286c58da6420f316c5136213b35a57d0505c12
   constraints/capture.sdc         5152  76c41c630fd42772c66ee821a3642d60ac7f1ca2c542d8c21412dc8f5e423433
   constraints/bist.sdc            5856  d3754e38c771e93d120f4a97400172533326b2515e2c198016bb50bd29b63c7b

Every view but the GDS had the same checksum as on the build of run signoff-7. The two GDS files differ in 748 bytes, all in the date fields of the library and cell headers that the merge writes.

Not checked: the GDS and the chain order file of the hand-off are copied from the flow and not read back; the delivered constraints name reference pins chosen at SS only; the sign-off's DRC deck ran on 61 of the die's 304 windows, and 47,298 markers in 15 rules that stock blocks also break were not judged; the RTL check's 4 compare points rest on random cycles. The mutant draw of seed 2 was not run again on this commit; its two survivors are among the four proved in ``tests/mutants``.

Two later commits changed the lane count of two mutant proofs and a document, and release 1.0 was signed off again at commit c521e7a as run signoff-9.
