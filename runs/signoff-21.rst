Whole sign-off run 21, commit 997625f, release 1.6
==================================================

Run signoff-21 is the release run of release 1.6. It was made from a fresh checkout of commit 997625f beside the locked limits with an empty build folder, with ``make signoff SIGNOFF_FLAGS="--release -j 8"``. The target built the design from synthesis to GDS, ran the own checks and the hand-off views, removed the flow's stage copies, ran the sign-off command on ``signoff/slice_encoder_0p9.toml`` and checked that the delivered GDS is the one that the run judged. It took 3,088 s (08:41:32 to 09:33:00 UTC), with a CI rehearsal of the same commit running beside it at low priority for its first 16 minutes.

.. code-block:: text

   SIGNOFF PASS slice_encoder_0p9: 31 passed; not applicable: frozen, antenna, levels
   PASS  mutants      2 of 2 items passed, 1491 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 141 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=47788 die_area_um2=27287 core_area_um2=25873 cell_area_um2=7856.9 wire_length_um=3.5172e+05
            power_mw=54.11 period_ns=0.9 setup_slack_ns=0.050684 hold_slack_ns=0.00881 timed_endpoints=97285
   PASS LEF check: the abstract is release 1.3's, 062b865e5544, and a copy with pix_valid changed fails
   edge timing: with clk_reg 300 ps late the hold checks fail, as they must
   project size at sign-off 1211 MB with the build and without the sign-off's own folder (limit 3072 MB)
   signed: def judged c216f56e... (build/slice_encoder/route/final.def); gds 2851aca2... delivered = judged; PASS
   checks.status: 0   size.status: 0   signoff.status: 0   signed.status: 0

The final DEF has the checksum of the layout that run signoff-20 recorded (``c216f56e...``). Every own check passed: the floorplan and chain rules, the clock report at SS, TT and FF, the rate loop census, the SLVT share, the spare check, the chain shift, BIST through the TAP, the four-state reset check, the equivalence of the routed netlist with the RTL, the mutant and rule proofs, the proofs of the clear of ``PEAK_FULLNESS`` and of bit 3, the directed clock edge test (and its failure on release 1.4's clock), the hold census, the hand-off with its read-backs, the LEF comparison and the edge timing.

The recorded run signoff-20 (``make signoff SIGNOFF_FLAGS="--record -j 8"`` on the tree of commit 4a8ef7b, 07:36 to 08:33 UTC) built the same layout, final DEF ``c216f56e...``, and wrote the figures of ``runs/signoff.csv``. It passed 29 checks and failed one: the planted fault ``enc_valid_reset`` no longer printed ``enc_valid x in``. With ``enc_valid`` qualified by the port, the unreset held word flag that the fault plants keeps the link's port register from loading in a four-state run, so the x shows as table writes after reset without a response or with an unknown one, and the bench stops at its watchdog first. Commit 8729112 makes the reset check print a failing run's first errors and has the fault look for ``response xx``, and ``--only faults`` on the same layout then passed 15 of 15.

Causes and fixes
----------------

Release 1.5 had five faults in its RTL and constraints, each mended at its cause.

The reset synchronizers asserted each reset through two plain flops, and the core reset lagged four more ``clk`` cycles, while the ready outputs were flops that only the lagging reset cleared. After a pulse shorter than that lag a port took a transfer after its reset port had risen, and the reset then dropped it. Each ``reset_sync`` now also gives ``reset_pending``, high from the fall of its port (the release flops clear at once) until the synchronized reset has ended, and the ready and valid outputs that a reset closes are ANDed with its inverse. The register port takes ``rst_n``'s qualifier from a synchronizer of its own on ``clk_reg`` and the end of the core reset from a ``clk_reg`` flop, since a first version that gated the AXI4-Lite ready outputs with the ``clk`` domain's qualifier missed their 1.0 ns budget by 317 ps at placement.

The BIST request was a level that dropped at Update-DR and rose at the next ``tck`` edge, so with ``tck`` stopped the controller saw only the fall. It is now ``run_request``, which rises at the first request and falls at a TAP reset, and ``run_again``, which toggles at each later request. ``SCAN_CFG`` bits 1 and 2 drove the BIST controller and the register block without a synchronizer. Bit 1 now passes three ``clk`` flops and ``run_again`` as many, and the request two, so a TAP reset's withdrawal reaches the controller no later than the inhibit's release or a toggle. Bit 2 passes two ``clk_reg`` flops. The drained flag of the rate buffer missed the word that a macro returns in the cycle after its read, and now waits for it. ``scan_en`` was held by case analysis in every mode. Shift now gives it the scan ports' 4 ns input delay, and the stitch step puts a port buffer on it so that the repair builds its tree.

The equivalence checker found no register relation on the netlists with scan once the outputs depended on the release flops (UNDECIDED after 512 to 583 s), while the synthesized netlist was proved in 10 s. Synthesis now writes its stages and the job gives them as hints, and the routed netlist is proved in under 20 s. The BIST start mutant (10) was found different after the first BIST change, because ``pending`` could be set in the cycle of a start. A start now also answers a request of its cycle, and the mutant is proved equivalent again.

Tests
-----

.. table:: Tests of the faults that the ports show, on release 1.5's RTL (each test alone, 0.9 ns)

   ==================  ======  ====================================================================
   test                cycle   first error on release 1.5's RTL
   ==================  ======  ====================================================================
   ``reset_pulses``    2,072   axi ready low in reset: an AXI ready output is high
   ``bist_tck``        15,099  ``STATUS.bist_active`` read 0 in 630 of 630 reads from 64 to 5,100
                               cycles after a second request with TCK stopped
   ``slice_end``       12,442  ``STATUS.stopped`` read as 1 at cycle 12,440 while a word of the
                               last slice was on its way
   ``bist_withdrawn``  4,583   rate table after a withdrawn BIST request: 0x0, expected 0x841d8
   ==================  ======  ====================================================================

The sign-off takes at most 12 runs, so the tests follow the runs ``resets``, ``table`` and ``bist``. With the bench of this release the sign-off's bench check on release 1.5's RTL fails ``resets``, ``slices``, ``table`` and ``bist`` and passes the other eight runs. On this release's RTL all 12 pass, in 6.8 s of simulation.

Timing
------

.. table:: Worst setup at SS and worst hold at FF by mode (ps)

   =======  ================  ================
   mode     flow              sign-off
   =======  ================  ================
   func     50.6 / 9.1        50.7 / 8.8
   capture  50.6 / 9.1        50.7 / 9.0
   shift    263.7 / 9.1       263.5 / 9.0
   bist     50.6 / 9.1        50.7 / 8.8
   =======  ================  ================

The flow's figures are its ECO stage on the sign-off's extractor. Shift setup fell from +338.8 ps to +263.5 ps because ``scan_en`` and the functional paths behind the scan muxes are now timed there.

.. table:: Insertion and skew (make clock-report in this build, ps)

   =======  ======  ==============================  ==============================
   tree     corner  insertion                       skew
   =======  ======  ==============================  ==============================
   clk      SS      278.2 to 321.5 (mean 289.4)     43.3
   clk      TT      202.5 to 239.9 (mean 213.4)     37.4
   clk      FF      161.0 to 196.0 (mean 172.3)     35.1
   clk_reg  SS      311.8 to 319.4 (mean 318.5)     7.6
   clk_reg  TT      222.1 to 227.7 (mean 226.8)     5.6
   clk_reg  FF      170.4 to 175.1 (mean 174.1)     4.7
   =======  ======  ==============================  ==============================

Every RTL clock gate landed within its tolerance; the largest offset from its aim is +12.1 ps at SS and the latest register behind a gate +32.0 ps. The rate loop keeps +104.3 ps in its tightest step on the final extraction, and +47.6 ps with the table macro derated by 1.36.

The reset ports' paths through the release flops' clear arcs are not followed by the sign-off's timer. OpenSTA with ``sta_preset_clear_arcs_enabled`` set, the SS libraries, ``constraints/func.sdc`` and the sign-off's SS parasitics gave 314 ps from ``rst_n`` to ``pix_ready``, 342 ps to ``enc_valid`` and 246 to 264 ps from ``reg_rst_n`` to the AXI4-Lite ready and valid outputs and ``reg_irq``.

Before and after
----------------

.. table:: Release 1.5 (run signoff-19) against release 1.6

   ===========================  ==========================  ==========================
   figure                       release 1.5                 release 1.6
   ===========================  ==========================  ==========================
   worst setup / hold           +54.5 / +9.1 ps             +50.7 / +8.8 ps
   timed endpoints              86,841                      97,285
   exceptions (endpoints)       58 (3,420)                  53 (3,188)
   power at the workload        54.23 mW                    54.11 mW
   standard-cell area           7,923 um\ :sup:`2`          7,857 um\ :sup:`2`
   synthesized cells            48,449                      47,788
   hold buffers                 1,670                       1,471
   SLVT share                   7.0%                        7.3%
   static drop VSS / VDD        1.52% / 1.08%               1.52% / 1.10%
   scan chains                  861 to 862 flops            862 flops
   mutants                      28 of 30, 18 of 20          28 of 30, 18 of 20
   RTL coverage                 99.7% / 99.7%               99.7% / 99.7%
   ===========================  ==========================  ==========================

Failed or not checked
---------------------

No check failed in this run, and the hand-off manifest names commit 997625f with a clean work tree. The reset ports' clear-arc paths are measured above and judged by no check. Three checks of the new tests were not seen to fail on a bad input, and the bench's check of AXI4-Lite output changes between ``clk_reg`` edges now allows the fall of the ready and valid outputs with a reset port (``tb/README.rst``). No timed gate-level simulation was run. The macros have typical views only, so their timing, power and the drop are estimates.
