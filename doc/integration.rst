Slice encoder integration notes
===============================

The slice encoder is delivered as one hardened block, ``slice_encoder``, with its GDS, a LEF abstract, the routed netlist and its parasitics, one SDC for each mode and corner, a timing model for each corner and the test hand-off. The bridge carries four copies, one for each slice of its two panels. This document gives what a chip team needs to place, clock, power and test the block, and what it may assume. The ports and registers are specified in the interface document of the slice encoder.

Every figure of the delivered layout below comes from run signoff-7 and from the hand-off views of the same layout.

Release 1.1 is release 1.0 with one register change: a write clears ``PEAK_FULLNESS`` (interface document, section Clearing PEAK_FULLNESS). It was made as an ECO on the routed database of release 1.0, which added 21 cells and routed 51 nets again, and moved no cell, pin or clock tree cell and no wire on M7 to M9. Its LEF abstract and its chain order file are those of release 1.0, byte for byte, and the clock insertion, skew, port budgets, drop and test procedures below hold for it unchanged (run peak-clear-1). Its GDS, netlist, SPEF, timing models and constraints are its own, built by ``make signoff`` from the ECO's database into ``build/peak_clear/handoff`` and read back as those of release 1.0.

Release 1.6
-----------

Release 1.6 is release 1.5 with its reset ports, BIST request, stopped status and TAP crossings repaired, in a new full build of the same grade. For the chip it changes no pin, no bump and no outline, and the LEF abstract is release 1.3's byte for byte. Every other view is new.

.. table:: What changes for the chip in release 1.6

   ==========================  ==========================================  ==========================================
   item                        release 1.5                                 release 1.6
   ==========================  ==========================================  ==========================================
   ready and valid outputs     low from 6 to 8 ``clk`` cycles after the    low from the fall of the reset port, also
   in a reset                  fall of the reset port                      for a pulse shorter than a ``clk`` cycle
   BIST request                needed a ``tck`` edge after a run           starts at its Update-DR, ``tck`` may stop
   ``SCAN_CFG`` bits 1 and 2   acted at once, unsynchronized               act within four ``clk`` or ``clk_reg``
                                                                           cycles of the rising edge of ``tck``
                                                                           that leaves their Update-DR
   ``scan_en`` in shift        held by case analysis, untimed              timed with its 4 ns budget against the
                                                                           shift clock, through a port buffer
   ``clk`` insertion at SS     284.2 to 325.3 ps, skew 41.1 ps             278.2 to 321.5 ps, skew 43.3 ps
   register clock at SS        314.5 to 322.9 ps                           311.8 to 319.4 ps
   power at the workload       54.2 mW                                     54.1 mW
   static drop at the          1.52% VSS, 1.08% VDD                        1.52% VSS, 1.10% VDD
   workload
   ==========================  ==========================================  ==========================================

The fall of ``rst_n`` or ``reg_rst_n`` reaches the outputs that it closes through the clear of the reset synchronizer's release flops and a gate, without a clock edge. The sign-off's timer does not follow clear arcs, so these paths are not in the timing views. With the timer's clear arcs on, at SS with the sign-off's parasitics (run signoff-20's layout), they take 314 ps to ``pix_ready``, 342 ps to ``enc_valid`` and 246 to 264 ps to the AXI4-Lite ready and valid outputs and ``reg_irq``. A chip that samples these outputs on the edge right after a reset port falls must treat that sample as asynchronous. The tester must drive ``scan_en`` within 4 ns of the shift clock's mean arrival at the scan flops, as for ``scan_in``.

Release 1.5
-----------

Release 1.5 is release 1.4's function as a faster speed grade: ``clk`` at 0.9 ns (1.11 GHz), the register clock at 1.8 ns, ``tck`` and the shift clock as before. For the chip it changes no pin, no port, no bump and no outline, and the LEF abstract is release 1.3's byte for byte, so the block keeps its slot. Every other view is new, from a new full build. The port budgets stay in picoseconds, so the chip's display pipe, link layer and host keep their delays: 450 ps on the pixel port, 400 ps to the link layer and 1,000 ps each way on AXI4-Lite.

.. table:: What changes for the chip in release 1.5

   ==========================  ==========================================  ==========================================
   item                        release 1.4                                 release 1.5
   ==========================  ==========================================  ==========================================
   ``clk`` period              1.0 ns                                      0.9 ns, capture pulses at up to 1.11 GHz
   register clock              divider register through the clock mux,     ``clk`` passed by a clock gate on every
                               a square wave of 2.0 ns                     other cycle, a pulse of half a ``clk``
                                                                           cycle every 1.8 ns, rising on ``clk``
                                                                           edges; ``reg_phase`` as before
   ``clk`` insertion at SS     287 to 324 ps, skew 36.6 ps                 284.2 to 325.3 ps, skew 41.1 ps
   register clock at SS        395 to 402 ps                               314.5 to 322.9 ps
   power at the workload       48.9 mW                                     54.2 mW
   static drop at the          1.38% VSS, 0.99% VDD                        1.52% VSS, 1.08% VDD
   workload
   timing models               1.0 ns, register ports on a 2.0 ns clock    0.9 ns, register ports on a 1.8 ns clock
   pins, outline, bumps, LEF   as listed below                             the same, LEF byte for byte
   ==========================  ==========================================  ==========================================

The register clock's rising edges are ``clk`` edges. An AXI4-Lite master on ``clk`` launches and samples on the edges that end a cycle with ``reg_phase`` high, as before. The timing models relate the register ports to ``clk`` and the chip times them against a clock of 1.8 ns in phase with ``reg_phase``; its high phase is the first 0.45 ns, which matters only to a chip that reads the register clock's falling edge, and none should.

The register clock now arrives about 80 ps earlier than in releases 1.3 and 1.4, so the block's AXI4-Lite outputs change earlier by as much. A chip that balanced its AXI4-Lite master or its ``reg_phase`` logic on the earlier figures must time those ports again with release 1.5's timing views, whose arcs now carry the clock gate, the mux and the eight delay buffers behind it instead of the divider. The views read the register ports up to 11.0 ps worse than flat timing at SS (``s_axi_awaddr``, hold), and every port on ``clk`` within 5.0 ps.

.. table:: Clock insertion of release 1.5 (ps)

   ==========  ======  ==============  =====
   clock       corner  insertion       skew
   ==========  ======  ==============  =====
   ``clk``     SS      284.2 to 325.3  41.1
   ``clk``     TT      208.3 to 241.8  33.5
   ``clk``     FF      166.8 to 196.6  29.8
   register    SS      314.5 to 322.9  8.5
   register    TT      223.7 to 230.0  6.3
   register    FF      171.6 to 176.7  5.2
   ==========  ======  ==============  =====

The power grid, the bumps and the feed points are those of release 1.3. The block drops 1.52% on VSS and 1.08% on VDD at the workload's 54.2 mW, so a chip that holds the whole path to 2.4% at the workload has 0.88% left for its package and grid, against 0.93% before. The figures of release 1.5 come from its release run signoff-19, and the sections below describe release 1.0 unless they say otherwise.

Release 1.4
-----------

Release 1.4 is release 1.3 with one register change made in metal alone: ``IRQ_STATUS`` bit 3 ``pairs_dropped`` and ``IRQ_ENABLE`` bit 3 (interface document, sections Register map and Setting pairs_dropped). A host that enables the bit gets ``reg_irq`` when the encoder drops pairs sent outside a slice. For the chip it changes no pin, no port, no bump, no outline and no cell of the base layers. The LEF abstract is release 1.3's, byte for byte. The GDS, netlist, SPEF, timing models and constraints by mode are new, and the chain order file has two more registers in chain 5.

.. table:: What changes for the chip in release 1.4

   ==========================  ==========================================  ==========================================
   item                        release 1.3                                 release 1.4
   ==========================  ==========================================  ==========================================
   register map                ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits 2:0  bits 3:0, bit 3 ``pairs_dropped``
   pins, outline, bumps, LEF   as listed below                             the same
   masks                       base layers and M1 to M9                    M1, V1, M2, V2, M3, V3 and M4 change; the
                                                                           base layers, V4 to V8 and M5 to M9 are
                                                                           release 1.3's
   spare cells                 780 in 33 islands                           765; island ``i29`` keeps 5 of its 20
   chain 5                     862 flops                                   864 flops
   register clock at SS        395 to 402 ps                               395 to 402 ps
   ==========================  ==========================================  ==========================================

Software written for release 1.3 sees bit 3 of both registers read 0 there and is not affected, as long as it writes 0 to bit 3 of ``IRQ_ENABLE``. The spare cell list of release 1.4 lists only the spares that remain, with each island's nearest leaf of both clock trees and their arrivals at SS and FF against the registers within 25 um. The figures of release 1.4 come from its release run signoff-17.

Release 1.3
-----------

Release 1.3 is release 1.2's function, RTL, ports, register map, modes and test procedures in a full build that carries spare cells in its base layers, so that a later function change can be made in metal alone. For the chip it changes no outline, no pin, no bump and no LEF macro size: the die, the core, every pin's edge, layer and position, and the 12 bump positions are those of release 1.2. The LEF abstract is built from the new layout, and the GDS, netlist, SPEF, constraints and timing models are new. The hand-off gains the spare cell list, ``slice_encoder.spares.csv``, with every spare cell's island and location and each island's nearest leaf of the ``clk`` tree.

.. table:: What changes for the chip in release 1.3

   ==========================  ==========================================  ==========================================
   item                        release 1.2                                 release 1.3
   ==========================  ==========================================  ==========================================
   die, core, pins, bumps      180.468 x 151.200 um, as listed below       the same
   spare cells                 none                                        780 in 33 islands with 66 tie cells
   ``clk`` insertion at SS     288 to 329 ps, skew 41.2 ps                 287 to 324 ps, skew 36.6 ps
   ``clk`` insertion at FF     166 to 193 ps                               160 to 192 ps
   register clock at SS        374 to 379 ps                               395 to 402 ps
   ==========================  ==========================================  ==========================================

The register clock arrives about 22 ps later at SS than in release 1.2, within its limit of 420 ps. A metal change that uses the spare cells keeps every pin and the outline, and its own hand-off gives the new timing views. The chip's placement, pin connections and bump landing are taken from the LEF abstract of release 1.3.

Release 1.2
-----------

Release 1.2 has release 1.1's function, ports, register map, modes and test procedures in a new layout that draws less power. For the chip it changes the outline, the pin positions, the LEF abstract and every other view, and it brings a new chain order file. The sections after this one give the figures of releases 1.0 and 1.1, and the table below those of release 1.2 where they differ.

.. table:: What changes for the chip in release 1.2

   ==========================  ==========================================  ==========================================
   item                        release 1.1                                 release 1.2
   ==========================  ==========================================  ==========================================
   die                         183.006 x 153.090 um (28,016 um\ :sup:`2`)   180.468 x 151.200 um (27,287 um\ :sup:`2`)
   core                        2.160 to 180.846 x 2.160 to 150.930 um      2.160 to 178.308 x 2.160 to 149.040 um
   pins                        placed by the pin placer                    same edges and order; place along the edge
                                                                           scaled to the new die, and on the west and
                                                                           east edges to the band of 45.16 to 106.04 um
   ``clk`` pin                 centre of the north edge                    centre of the north edge (90.252 um)
   bumps                       12 on a 48 um pitch from the core's corner  the same 12 positions
   ``clk`` insertion at SS     277 to 302 ps, skew 24.8 ps                 288 to 329 ps, skew 41.2 ps
   ``clk`` insertion at FF     156 to 179 ps                               166 to 193 ps
   register clock at SS        375 to 381 ps                               374 to 379 ps
   ==========================  ==========================================  ==========================================

The delivered constraints of release 1.2 give these worst slacks in OpenSTA on the flow's own extraction (the hand-off of the release run signoff-13, whose read-back gave the project's slacks exactly); as for release 1.0, they are not the sign-off figures.

.. table:: Worst slack of release 1.2 with the delivered constraints in OpenSTA (ps)

   =======  ========  =======  ========  =======  ========  =======
   mode     SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
   =======  ========  =======  ========  =======  ========  =======
   func     40.4      12.3     305.3     7.3      351.9     8.1
   shift    304.8     19.8     501.2     12.2     610.2     8.1
   capture  40.4      19.8     202.3     12.2     258.4     8.1
   bist     40.4      12.3     305.3     7.3      351.9     8.1
   =======  ========  =======  ========  =======  ========  =======

The reference pins of every delivered SDC are picked with the clock gate arc mended in the flop libraries (section Constraints). With the stock libraries the registers behind the gates held open in shift had no clock arrival and were left out of the mean, and the pin picked for shift at FF gave ``pix_valid`` 2.1 ps less hold than sign-off's timing of the same constraints (run signoff-12).

The chip's placement of the block, its pin connections and its bump landing must be taken from the LEF abstract of release 1.2. Clock insertion is that of the routed layout of release 1.2 (run recovery-1, trial 7, the release layout); its power and drop are in the run record of its sign-off.

Placement and pins
------------------

The die is 183.006 x 153.090 um. Pixels enter at the west edge and the compressed words leave at the east edge, so the display pipe should sit west of the block and the link layer east of it. The AXI4-Lite port, ``clk`` (at the centre of the north edge) and the two functional resets are on the north edge, and the scan and TAP ports on the south edge. Signal pins are on M4 and M5. The block routes signals on M2 to M7 and uses M8 and M9 for its power grid only, so the chip can route over it on M8 and above only where its own straps leave room, which in practice means no signals over the block.

Clocks
------

``clk`` is the only functional clock input. The register clock is ``clk`` divided by two inside the block, and ``reg_phase`` tells the chip which ``clk`` cycle ends with a rising edge of that clock. The AXI4-Lite master must launch its signals on those edges and sample the block's outputs on them, with 1,000 ps of budget each way. ``tap_tck`` is asynchronous to ``clk`` and at most 50 MHz.

The chip must drive ``clk`` with a slew no worse than a BUFx4 cell with 10 fF of load, which the block's constraints assume at every port. It may assume the insertion delays below, measured from the ``clk`` pin to the clock pins of the block's registers. Macros, clock gates and the divider are not counted as sinks.

.. table:: Clock insertion and skew of the delivered layout (ps)

   ==========  ======  ==============  ======  =====
   clock       corner  insertion       mean    skew
   ==========  ======  ==============  ======  =====
   ``clk``     SS      277.2 to 302.0  294.2   24.8
   ``clk``     TT      199.5 to 222.5  213.7   23.1
   ``clk``     FF      156.0 to 178.7  169.0   22.7
   register    SS      375.1 to 381.2  380.2   6.2
   register    TT      264.6 to 269.6  268.4   5.0
   register    FF      200.8 to 205.3  204.0   4.5
   ==========  ======  ==============  ======  =====

The limits are 350 ps of insertion on ``clk``, 420 ps on the register clock and 80 ps of skew at every corner.

Port budgets
------------

The port budgets count from the mean arrival of the clock at the block's registers. Each is a share of the period that the block takes, and the chip has the rest.

.. table:: Port budgets inside the block

   ====================================  ==========================  ==========  =========================
   ports                                 clock                       budget      modes
   ====================================  ==========================  ==========  =========================
   ``pix_valid``, ``pix_data``,          ``clk``                     450 ps      func, capture, bist
   ``pix_ready``
   ``enc_ready``, ``enc_valid``,         ``clk``                     400 ps      func, capture, bist
   ``enc_data``, ``enc_last``
   ``s_axi_*``                           register clock              1,000 ps    func, bist
   ``reg_irq``                           register clock              400 ps      func, bist
   ``s_axi_*``, ``reg_irq``              ``clk``                     450 ps      capture
   ``reg_phase``                         ``clk``                     400 ps      func, bist
   ``scan_*``                            ``clk``                     4 ns        shift
   ``tap_*``                             ``tck``                     8 ns        every mode
   ====================================  ==========================  ==========  =========================

Input minimum delays are 0. In capture the register domain runs on ``clk``, and its AXI4-Lite ports are held by the tester. The delivered SDCs state each budget against one register clock pin, the register nearest the mean arrival of its clock at the SDC's corner, named in a comment with that mean. That pin is inside the netlist, so the budgets hold with the SPEF of the delivered layout and move with no change of the chip's clock.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and synchronized inside. ``tap_trst_n`` is asynchronous and clears the TAP at once. Each reset can be asserted alone for any length. At power-up, ``rst_n`` and ``reg_rst_n`` must be low together while ``clk`` runs. When both have risen the clock divider is cleared, so the register clock starts in a known phase. The ready outputs of a port fall with its reset port, also for a pulse shorter than a ``clk`` cycle, and stay low until the logic behind it has left reset. The chip must wait for them rather than count cycles.

Power
-----

The block's grid ends in dense M8 and M9 straps under a bump array of 48 um pitch, VDD and VSS in a checkerboard, aligned to the block's origin. The chip's bumps must land on those straps, which the LEF abstract carries as the shapes of its VDD and VSS pins. The feed points used for the block's own drop analysis are written by the flow next to the floorplan and are those of 16 um pads on that array.

The static drop limit is 3% at 1.25 times the workload's power, 2.4% at the workload. Fed at ideal bumps, the block drops 1.47% on VSS and 1.18% on VDD at the workload's 54.3 mW. The package and any grid of the chip above the bumps add to that, so a chip that holds the whole path to the same limit has 0.93% at the workload left for its own share.

The SRAM macros have Liberty views at the typical corner only. Their timing, their power and the drop are estimates, and the constraints derate the macros' delays by 10% on top of the cells' 5% to allow for it.

Hand-off views
--------------

``make handoff`` writes the views from a routed build, and ``make signoff`` runs it on the build that it signs off. Each view is read back before it is listed in ``MANIFEST.txt``, which gives the size and SHA-256 sum of every view, the commit that built it and whether the work tree was clean. The layout is an input and is never rebuilt by this step. Another build is handed off with its folders on make's command line: ``BUILD``, ``ROUTE_DIR``, ``CTS_DIR`` (or ``HANDOFF_CHAINS`` for the chain order file) and ``HANDOFF_DESIGN``, the name of its sign-off run.

.. table:: Views and their read-back

   =====================  ===================================================  ===============================================
   view                   read back                                            result
   =====================  ===================================================  ===============================================
   GDS                    read with KLayout and compared with the routed DEF   top cell ``slice_encoder``, die outline equal
                                                                               to DIEAREA, 11 macros at their placement in
                                                                               the DEF, 282 pins labelled on their 325 pin
                                                                               shapes
   LEF abstract           compared with the routed DEF by script               280 pins on their edges, 82 strap shapes equal
                                                                               to the DEF's M8 and M9 straps
   netlist and SPEF       linked and annotated in OpenSTA at each corner       no missing cell (fill, decap and tap cells
                                                                               are left out of the netlist)
   chain order            shift simulation of the delivered netlist with the   12 chains shift, and each of their 10,342
                          delivered file                                       elements holds the bit that its position in
                                                                               the file gives over 16 loads
   mode constraints       read in OpenSTA on the netlist and SPEF at the       no unmatched object and no unconstrained
                          SDC's corner; the project's SDC timed in openroad,   endpoint, the same worst slacks as the
                          as sign-off times it                                 project's SDC in every mode at every corner
   Liberty models         port slacks against flat timing at each corner       worst difference -16.1 ps (SS), -11.4 ps (TT),
                                                                               -8.6 ps (FF), never over +0.1 ps
   spare cell list        compared with the floorplan's list of spare cells    one row for every spare cell and tie, each
                                                                               island with its nearest ``clk`` leaf
   =====================  ===================================================  ===============================================

The abstract obstructs M1 to M7 over the whole block. Each read-back check runs once more in every hand-off on a damaged copy of its input and must fail on it.

.. table:: Damaged inputs of the read-back

   ============  ==============================================================  ==========================================
   check         damaged input                                                   seen
   ============  ==============================================================  ==========================================
   LEF           abstract with one VDD strap removed                             one M8 strap missing
   GDS           copy with the rate table macro moved 1 um east and the          macro off its placement, ``clk``
                 ``clk`` label deleted                                           unlabelled
   chain order   file with flops 5 and 6 of chain 0 swapped                      2 elements of chain 0 not where the file
                                                                                 puts them
   constraints   read-back with one delivered setup slack 1 ps off the           refused
                 project's
   signed GDS    GDS with another time in its header, a report without the       each refused
                 GDS, no report
   ============  ==============================================================  ==========================================

The sign-off run judges the GDS of the build, not the delivered copy. After that run, ``make handoff-signed`` compares the SHA-256 sum of the delivered GDS with the GDS among the inputs in the run's ``report.json`` and with the manifest, and the manifest's layout with the DEF that the run read. It fails when a sum differs, when the report cannot be read, or when it lists no GDS. The GDS merge writes the time into the file's header, so a GDS merged again from the same layout is refused as well.

Constraints
^^^^^^^^^^^

Each mode has one SDC for each corner (``constraints/func_ss.sdc`` to ``constraints/bist_ff.sdc``) that stands alone, in the form read by a standard timer. Each corner must be timed with its own SDC, because the reference pins differ by corner. Every clock is propagated, because the netlist carries the routed tree. The block is timed in shift and capture, as in the other modes, with the netlist, the SPEF and that mode's SDC. OpenSTA passes no rising edge through an ICG cell that is held open, which leaves the registers behind the clock gates untimed in shift. To avoid this, remove the condition ``(ENA) + (!ENA * SE)`` from the falling CLK to GCLK arc in a copy of the ASAP7 flop libraries, as the read-back does.

.. table:: Worst slack with the delivered constraints in OpenSTA (ps)

   =======  ========  =======  ========  =======  ========  =======
   mode     SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
   =======  ========  =======  ========  =======  ========  =======
   func     47.4      26.7     296.3     15.6     354.9     8.2
   shift    292.8     26.7     497.4     15.6     604.2     8.2
   capture  29.5      26.7     186.4     15.6     243.7     8.2
   bist     29.5      26.7     296.3     15.6     354.9     8.2
   =======  ========  =======  ========  =======  ========  =======

These slacks come from OpenSTA on the flow's own extraction, without sign-off's extraction, and are therefore not the sign-off figures.

Reference pins
^^^^^^^^^^^^^^

The register nearest the mean arrival of a clock at one corner is not the nearest at another, because the branches of the tree do not scale alike from corner to corner. Each SDC therefore names the pins picked at its own corner, as the sign-off run does for each corner it times. The pins of a corner lie within 0.05 ps of its mean. The pins picked at SS lie up to 3.6 ps later than the mean at FF, as measured by ``make handoff-reference`` on the hand-off views of the release 1.0 layout.

.. table:: Clock arrival at the reference pins picked at SS and at the corner itself (ps)

   ==========  ========  ======  ======  ==========  =============
   modes       clock     corner  mean    SS pin      corner's pin
   ==========  ========  ======  ======  ==========  =============
   func, bist  ``clk``   TT      197.9   198.54      197.94
   func, bist  ``clk``   FF      156.9   157.80      156.87
   shift       ``clk``   TT      194.9   196.11      194.93
   shift       ``clk``   FF      152.5   154.28      152.53
   capture     ``clk``   TT      198.1   200.29      198.11
   capture     ``clk``   FF      156.8   160.39      156.83
   func, bist  register  TT      250.3   250.21      250.25
   func, bist  register  FF      190.5   190.47      190.54
   every mode  ``tck``   TT      72.8    72.89       72.82
   every mode  ``tck``   FF      58.4    58.52       58.39
   ==========  ========  ======  ======  ==========  =============

A reference pin that lies late gives the block's inputs less setup time and more hold time than their budget, and its outputs the reverse. Timed with the SS pins at TT or FF, a port's slack reads up to 2.7 ps (TT) and 3.9 ps (FF) better than with the corner's own pins, which is more than the 2 ps that a timing model may read better than flat timing (see Timing model). The worst slacks of each port group over the four modes are given below for both sets of pins.

.. table:: Worst port slack over the four modes on the SS pins and on the corner's own pins (ps)

   ========  ======  ========  ========  ========  ========  ==========
   ports     corner  setup SS  setup     hold SS   hold      most
                     pins      own pins  pins      own pins  optimistic
   ========  ======  ========  ========  ========  ========  ==========
   pix_*     TT      376.4     379.1     23.7      22.9      2.7
   pix_*     FF      406.8     410.7     15.2      13.3      3.9
   enc_*     TT      293.5     296.2     27.5      26.7      2.7
   enc_*     FF      352.7     356.6     14.8      13.0      3.9
   s_axi_*   TT      183.7     186.4     22.5      21.8      2.7
   s_axi_*   FF      239.8     243.7     19.3      17.4      3.9
   reg_*     TT      376.6     373.9     68.7      70.4      2.7
   reg_*     FF      408.8     404.9     46.9      50.0      3.9
   scan_*    TT      313.1     315.8     25.9      25.1      2.7
   scan_*    FF      350.8     354.7     15.1      13.2      3.9
   tap_*     TT      1889.3    1889.3    25.6      25.5      0.1
   tap_*     FF      1912.0    1911.8    18.8      18.7      0.2
   ========  ======  ========  ========  ========  ========  ==========

The last column is the most that any port of the group reads better on the SS pins, in setup or hold. The largest figures come from capture, whose SS pin on ``clk`` lies furthest from the mean. In func and bist a port reads at most 0.8 ps (TT) and 1.1 ps (FF) better.

Timing model
^^^^^^^^^^^^

One Liberty view is written for each corner in functional mode, each in a session of its own. It contains no derate and no clock uncertainty, because the chip applies its own to the block. The model has a single clock pin, ``clk``. The arcs of the AXI4-Lite ports and ``reg_irq`` are related to it and include the divider and the register clock tree, so the chip times those ports against a clock on ``clk`` of twice the period, in phase with ``reg_phase``. The crossings between that clock and ``clk`` are not timed at the block's pins.

The views were compared with flat timing of the netlist and SPEF, with the same port delays counted from the clock edge at the port and without uncertainty or derate. A view fails if it reads more than 2 ps better or more than 20 ps worse than flat timing at any port. Optimism could hide a violation in the chip, so it is held to the error of the tables. Pessimism only costs margin, and the bound is the 5% derate on the register clock's insertion delay. The ports on the register clock (AXI4-Lite and ``reg_irq``) read up to 16.1 ps worse at SS, because an arc cannot carry the credit for the clock path that they share with the divider. Every port on ``clk`` agrees within 0.4 ps, and no view reads more than 0.1 ps better than flat timing.

Test hand-off
-------------

Scan
^^^^

The block has twelve scan chains, ``scan_in[i]`` to ``scan_out[i]``, of 862 flops each, and two lockup latches. To scan:

1. Take the TAP to Run-Test/Idle, load IR with SCAN_CFG (0010) and shift 111 into its 3-bit register. Bit 0 sets test mode, which replaces the synchronized resets by their raw ports and clocks the register domain with ``clk`` itself. Bits 1 and 2 keep the BIST controller and the AXI4-Lite port idle.
2. Hold ``rst_n`` and ``reg_rst_n`` high, since in test mode they reach the flops directly.
3. Shift with ``scan_en`` high on ``clk`` at up to 100 MHz. ``scan_in`` is sampled on the rising edge of ``clk``, and ``scan_out`` changes after it.
4. Capture with ``scan_en`` low, with one or two ``clk`` pulses at up to 1.11 GHz (capture mode; 1.0 GHz up to release 1.4).
5. To leave test mode, stop ``clk`` low, clear ``SCAN_CFG`` bit 0, then assert ``rst_n`` and ``reg_rst_n`` together before ``clk`` runs again.

The clock mux that test mode switches is not glitch free: a change of ``SCAN_CFG`` bit 0 while ``clk`` runs, by an Update-DR or by a TAP reset (``tap_trst_n``, or Test-Logic-Reset reached through ``tap_tms``), can give the register clock a short extra edge at an untimed moment. Test mode is therefore set in step 1 and cleared in step 5 only with ``clk`` stopped low.

Every scan flop shifts out its inverted state (the flops have only a QN output), so the data inverts at each flop of a chain, and a chain of an odd number of flops returns its input inverted. A lockup latch stands wherever a chain passes between the ``clk`` tree and the register clock tree, and adds neither a shift cycle nor an inversion. The flow stitches the chains by location after global placement and orders them again once the clock tree is built, so that neighbouring flops share a leaf of the tree where they can.

The chain order is delivered as ``scan_chains.txt``. A chain starts with a line ``chain I scan_in[I] scan_out[I] LENGTH``, where LENGTH is the number of shift cycles, and lists each element as ``I POSITION INSTANCE CELL CLOCK``, counted from 0 at ``scan_in``. Positions change with every layout, so the file delivered with the layout is the one to use. A shift simulation of the routed netlist loads all twelve chains and checks every element's position against this file.

TAP
^^^

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``tap_tdo`` changes on the falling edge of ``tck``. The IDCODE fields are parameters of the RTL, set at chip integration.

.. table:: TAP instructions

   ===============  ======  ==========  ==============================================================
   instruction      code    DR length   function
   ===============  ======  ==========  ==============================================================
   IDCODE           0001    32          selected after reset; bit 0 is 1
   SCAN_CFG         0010    3           bit 0 test mode, bit 1 BIST inhibit, bit 2 AXI4-Lite inhibit
   BIST_RUN         0011    1           Update-DR with 1 starts a BIST run
   BIST_STATUS      0100    13          bit 0 done, bit 1 pass, bits 12:2 fail map
   BYPASS           1111    1           every other code also selects it
   ===============  ======  ==========  ==============================================================

Memory BIST
^^^^^^^^^^^

The BIST runs March C- on all 11 macros in parallel at the core clock. To run it:

1. Stop the encoder: clear ``CONTROL.enable`` and wait for ``STATUS.stopped``.
2. Load IR with BIST_RUN and shift 1 through Update-DR. The run starts from the Update-DR itself, so ``tck`` may stop in Run-Test/Idle after it.
3. Wait at least 5,400 ``clk`` cycles, then load IR with BIST_STATUS and shift out its 13 bits. The run takes 5,120 cycles and a few more to start and drain. In the BIST simulation of the routed netlist, done was read 5,308 ``clk`` cycles after the request.
4. Bit 0 is done and bit 1 pass. Bits 12:2 hold the failing macros, bit 2 + n for macro n: 0 to 7 for the line store, 8 and 9 for the rate buffer, 10 for the rate table.
5. Load the rate table again before the next slice, because the test leaves its patterns in it.

A TAP reset (``tap_trst_n``, or Test-Logic-Reset reached through ``tap_tms``) or ``rst_n`` withdraws a waiting run or stops a running one and leaves done at 0.
