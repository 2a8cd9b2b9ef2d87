Slice encoder design review
===========================

The review of the slice encoder's design found the failing cases below. A case of high severity breaks the stream, a handshake, the power grid or the memory test. A case of medium severity costs throughput or a budget. Every case is fixed in the specification or in the budgets of the floorplan, and the last column names the bench run, check or record that covers it.

.. list-table:: Review cases
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A flat block, or a new entry with a higher minimum QP, moves the QP outside the window that was fixed two blocks earlier. No lane has sized that QP, so the fullness update has no size and the decoder loses step.
     - The flat QP and the entry's limits are applied when the window is formed, from the same entry, and the loop chooses only among sized lanes. The header carries the flat flag and the lane index.
     - Bench run natural (a flat patch right after noise, neighbouring entries with disjoint QP ranges), bit exact against the model. The model's decoder check.
   * - R2
     - high
     - With 2,048 block rows (14 rows past a multiple of 18), a row count restarted at the slice start sends the next slice's first units into slots that the old slice still has to read. The old slice's last blocks would also take the new configuration, and an idle clock gate would freeze them.
     - The row count runs across slices and is cleared only by ``rst_n``. The configuration and initial fullness travel with the slice's first block. Clock gates stay open until ``enc_last`` has left.
     - The model's slot-queue check over back-to-back slices whose height is not a multiple of 18. Bench run slices.
   * - R3
     - high
     - With the divider reset by the register reset, ``reg_rst_n`` stops ``clk_reg`` and its own synchronizer never releases, so the register interface stays in reset. A synchronizer on ``clk`` instead leaves the register flops without an edge and the phase after release arbitrary.
     - The divider is cleared only when both ``rst_n`` and ``reg_rst_n`` are low, through its own synchronizer on ``clk``. Either reset alone leaves ``clk_reg`` and ``reg_phase`` running.
     - Bench run resets (``reg_rst_n`` alone in mid-traffic, an access in the first ``clk_reg`` cycle after it, ``reg_phase`` checked throughout). Four-state simulation of the divider after power-on reset.
   * - R4
     - high
     - A rate-table write during a slice switches the table at a block that the stream does not show, so a decoder with either table misparses the rest of the slice. A BIST run also leaves test data in the table.
     - The table is written only while the encoder is stopped. A write during a slice gets SLVERR and changes nothing. BIST runs only while stopped, and the table is loaded again after it.
     - Bench run table (SLVERR during a slice with table and stream unchanged, then a write while stopped used from the next slice).
   * - R5
     - high
     - During a long ``rst_n`` the register interface accepts a table write while the table slot is in reset, so the write is lost with OKAY or its response never comes.
     - The core reset is synchronized into ``clk_reg`` and holds the AXI4-Lite ready outputs low, and they stay low until the table slot runs again.
     - Bench run resets (table write and read during ``rst_n``, not accepted, and in the first ``clk_reg`` cycle after it).
   * - R6
     - high
     - The macros alone draw 1.63 W/mm\ :sup:`2` at 1.25 times the workload (2.57 over the line store), and each rail has one bump per 4,608 um\ :sup:`2`. The scaled drop is about 4% (about 8% with a point source per bump) against 3%. M6 and M8 both run horizontally, so a grid without M7 never joins them. The table macro's ungated power of 2.8 mW already exceeds its 1 mW.
     - M7 straps, dense and wide M8 and M9, sources spread over each bump pad, and each macro's clock gated by its enable in its wrapper. The power and drop estimates are kept in the floorplan budgets, and ``macro_mw`` is set to the part of each macro's power that its Liberty view does not give.
     - Early drop analysis on the placed design. Signoff ``ir`` and ``power`` on the routed design.
   * - R7
     - high
     - With one shared address count of 0 to 255, the 64-word table is addressed at word 0 again at count 64 and reads 1 where 0 is expected, so a good macro fails and the BIST fails on the final netlist.
     - The table has its own 6-bit address counter and is accessed only in the first 64 counts of each element.
     - Bench runs bist (all 11 macros good) and bist_fault (a fault in the table's model reports macro 10 only), on the RTL and on the final netlist.
   * - R8
     - medium
     - With the rate buffer interleaved by word address, a write and a read on the same macro meet in every cycle while both stream, so a word is lost or a block takes 9 cycles and ``pix_ready`` falls.
     - The write wins, the read is repeated in the next cycle, and the output keeps two words prefetched.
     - Bench run stalls (``enc_ready`` low for odd and even lengths, no word lost) and bench run workload (``cycles_per_block`` at most 8.0).
   * - R9
     - medium
     - Near the top of the buffer, blocks windowed from entries whose coarsest QP still costs about 300 bits push the fullness past 32,768, and the 6-bit table address wraps to the most generous entry 0.
     - Saturating fullness, and above the high mark a window that includes the coarsest QP.
     - Bench run highmark (sustained noise from the highest initial fullness) and the model's fullness bound.
   * - R10
     - medium
     - A raw block taken from the YCoCg data path is 512 bits plus the header, 9 words in an 8-cycle period, so noise with many raw blocks falls behind the block rate.
     - The packer's raw path applies the inverse YCoCg-R, so a raw block stays at 480 bits plus the header.
     - Bench run noise (``cycles_per_block`` at most 8.0, bit exact against the model).
   * - R11
     - medium
     - Hold buffers on the 776 SRAM inputs (about 3,900), scan hold buffers (about 1,400) and tree and repair buffers add about 9,000 instances, so five lanes give about 52,000 placed instances against the planned 47,000.
     - Placed instances are counted as signoff's ``placed_cells`` plus the macros. The synthesized target is about 38,000, and ``QP_CANDIDATES`` is set from the first count.
     - First synthesis record in runs/, with the count per unit and the chosen ``QP_CANDIDATES``.
   * - R12
     - medium
     - The scan flop's clock-to-output and setup at SS, the skew and the clock-path OCV leave about 725 ps of an 800 ps stage budget, so a stage designed to 800 ps fails once the tree is built.
     - A logic budget of about 720 ps per stage, with the sizer sums and the packer's shifter pipelined to it.
     - First synthesis record in runs/ (placed timing at SS with scan flops, clock gates, OCV and uncertainty), and setup at signoff after the clock tree.
   * - S1
     - high
     - The first blocks of a slice took their window from the previous slice's state, and the age of the entry used for a window was not fixed, so a decoder starting at the initial fullness recovers other QPs.
     - The window of block *m* uses the entry and fullness after block *m*\ -2, and the first two blocks of a slice use the entry at the initial fullness.
     - Bench run slices (back-to-back slices with different initial fullness) and the model's decoder check.
   * - S2
     - high
     - A reset asserted asynchronously into running logic lets the AXI4-Lite ready flop and the handshake state see different values of the reset, and the handshake hangs.
     - Every reset is also asserted synchronously through two plain flops after the asynchronous stages, and the core resets a fixed delay after its copy in the register domain has pulled the ready outputs low.
     - Bench run resets and the reset crossing check.
   * - S3
     - high
     - The coarsest QP in the window does not bound the fullness, because the loop takes the smallest lane that fits a budget above 128 bits. A fullness saturated at 32,768 would also address entry 64, which wraps to entry 0.
     - Above the high mark the window is the top one regardless of the flat QP and the table's limits, and the budget is capped at 128 bits. The fullness saturates at 32,767.
     - Bench run highmark and the model's fullness bound.
   * - S4
     - high
     - With ``rst_n`` and ``reg_rst_n`` both low the divider was held, so ``clk_reg`` stopped and the register domain, whose flops reset synchronously, was never reset and could leave its ready outputs high.
     - The divider runs while both resets are low and is cleared by a one-cycle pulse when they end, so the register domain is clocked and reset throughout and ``clk_reg`` restarts in a known phase.
     - Bench run resets (both together) and the four-state simulation.
   * - S5
     - high
     - A register reset during a slice's first line changed the configuration of the slice being received, because the units took their configuration only as the first block passed.
     - The whole configuration is copied into a pending set in the core domain when the slice's first pair is accepted, and each unit loads its copy from that set as the first block passes.
     - Bench run slices (a ``reg_rst_n`` pulse during a first line).

Release 1.1
-----------

The change of release 1.1, a write that clears ``PEAK_FULLNESS``, was reviewed against the requirements, the specification and its ECO plan in the same way. The review simulated the patched RTL and the ECO netlist with its own directed bench and timed the ECO database, and it found the cases below. None of them is in the ECO's logic. The cases that it worked through without a fault include the decode and its polarity, the clear in every state of the encoder and at every offset from -3 to +3 ``clk`` cycles of a block's recording, both resets meeting a write, the order of a read and a write, the timing of the new path, scan, and the frozen table.

.. list-table:: Review cases of release 1.1
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - Release 1.0's bench fails on the patched RTL. Its table run writes ``PEAK_FULLNESS`` as a read-only register and expects the old value back, and no run tests the clear, so mutants of the new branch would survive.
     - The bench patch checks ``PEAK_FULLNESS`` as a register that a write clears, and adds the clear in every state of the encoder, in the cycles around a block's recording after a release of ``rst_n`` alone on either ``clk`` phase, and around each reset.
     - Bench runs workload, table, bist, tap and resets of release 1.1 (testbench notes in the ECO folder), five of which fail on release 1.0's RTL. A proof on the rate control that a clear wins over an update at the same edge, which the ports can't show (``make peak-clear-proof``).
   * - E2
     - high
     - The plan relied on the unchanged chains and named no chain shift, BIST or four-state simulation on the ECO netlist, and no rebuilt hand-off, so the hand-off of release 1.1 would have carried release 1.0's netlist, SPEF and GDS.
     - The specification's plan and ``make signoff`` run the chain shift with release 1.1's chain order file, BIST through the TAP and the four-state reset check on the ECO netlist, and build every hand-off view of release 1.1 from the ECO's database.
     - ``peak-clear-checks`` and ``peak-clear-handoff`` in ``make signoff``.
   * - E3
     - medium
     - The free window at the ports was not decidable. With ``CONTROL.enable`` held at 1, a slice ends with a peak of 30,000 and ``STATUS.stopped`` stays 0, so a bench had to accept 30,000 after a clear even though the hardware returns the next slice's 15,000. Per-block freedom also admitted sets of blocks that can't occur.
     - The interface document states that the blocks that count are those from one block onwards, in block order, and that a block of a slice whose ``enc_last`` word was transferred before the write's address or data handshake never counts.
     - The bench's model of the register, which classes each block by the edges of its last pair and its first word, and the model check ``peak_register``.
   * - E4
     - medium
     - A read that meets a block's recording on the ``clk_reg`` edge at which ``rvalid`` rises includes the block in zero-delay simulation, because ``clk_reg`` comes from a divider flop there, but not in the timed layout.
     - That case is marked free in the interface document.
     - Bench runs workload and resets, where blocks are recorded on a read's edge, and the model check ``peak_register``.
   * - E5
     - low
     - The plan gave the later arrival of ``clk_reg`` as about 80 ps and the AND2's delay as about 15 ps. They are 136 ps and 26 ps.
     - Both figures corrected in the specification, with the slack on the new paths.
     - ``make peak-clear-timing`` on the ECO database, in every mode at SS and FF.
   * - E6
     - low
     - "Word 0x00C" reads as the byte address of ``SLICE_ROWS``, and the register map gave no hint that ``PEAK_FULLNESS`` has the reset of ``rst_n``, not of the register reset.
     - The specification gives byte address 0x030 (word 0x00C), and the interface document says which reset sets the register.
     - Document text.

   * - E7
     - medium
     - Writing the bench showed that the window of the fix to E3 still had no meaning at the ports. A block is recorded 23 to 1,050 ``clk`` cycles after its last pair with the link ready and up to 4,107 while it stalls, so "in flight" has no bound in cycles, and "the response" could be the rise of ``bvalid`` or the B handshake.
     - The interface document classes each block by port events alone: counted if its last pair is accepted after the clearing edge, left out if the word with its first bit is transferred at or before it, free otherwise. The clearing edge is the ``clk_reg`` edge at which ``bvalid`` rises.
     - The bench's model of the register and the model check ``peak_register``, which also fails on a clear one edge late and on a rule without the free class.

The review also noted that the ECO's router may use M7, which the frozen table holds unchanged. Capping the router at M6 made it route again every net with a wire on M7 (1,644 nets), so the cap stays at M7 and the frozen check on M7 shows that no wire there changed.

Release 1.2
-----------

The plan of release 1.2 (specification, section Release 1.2) was given to one fresh reviewer with the requirements and the specification. The review read the plan, the register census, the gated RTL, the tree trim and the constraints, and ran the floorplan check's outline rule on the plan's figures. It ran no build or timing, so its picoseconds are estimates scaled from run hold-2. It found the cases below. It found the enables, resets, the two levels of gates, shift and capture, BIST, the clear of ``PEAK_FULLNESS``, the macro fit, the bumps and the drop sound.

.. list-table:: Review cases of release 1.2
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The floorplan check held the new die but release 1.1's core, so the outline rule failed on the new settings (utilization 51.57% on the old core) in CI and in ``make signoff``.
     - The check holds the core of release 1.2 (2.160 to 178.308 x 2.160 to 149.040 um).
     - ``make check-floorplan`` and the CI floorplan step, 52.98%; the planted fault ``outline_moved`` still fails it.
   * - G2
     - high
     - The bar of 1,800 hold buffers had no layout behind it. Gating put launch and capture registers on different gate branches, with less common clock path and the derate on the rest, and trial layouts of the gated RTL needed 2,100 to 3,300 hold buffers.
     - The line store's block stages run behind the data path gate, every RTL gate is placed on the LVT ``ICGx2``, and the block stages are aimed late along their pipeline (specification, section Clock tree and hold repair).
     - ``make hold-census`` in ``make signoff``, which fails above 1,800. Trials and their counts in run recovery-1.
   * - G3
     - medium
     - The late aim of the block outputs worsens hold from ``hold_data`` on an ungated ``clk`` leaf into ``ls_second_unit``, which the plan did not count.
     - Kept: the stages' other checks gain more than these lose, and the global-route stage and the ECO stage pad the ends that miss.
     - Hold census of the release layout: 25 ``ls_second_unit`` ends under the margin at FF before padding in the trial with the final aims.
   * - G4
     - medium
     - The aims are smaller than the error of placement estimates, nothing compares the routed offsets with them, and an aim that matches no gate was taken as 0 without a message.
     - The tree stage stops on an aim that matches no gate. ``make clock-gates`` reports each gate's offset on the routed layout at SS, TT and FF.
     - The release run's clock-gate report; a tolerance check of offset against aim is not written (open).
   * - G5
     - medium
     - Insertion and skew with two levels of gates were not shown, and the trim neither bounds nor sees them. A trial confirmed it: ``clk`` reached 360 ps at SS and ``clk_reg`` 420.5 ps, over their limits of 350 and 420 ps.
     - Every RTL gate is placed on the LVT ``ICGx2`` before the tree is built, which took ``clk`` back to 278 to 318 ps and ``clk_reg`` to 377 ps at SS.
     - ``make clock-report`` at SS, TT and FF in ``make signoff``, and the sign-off's clock checks.
   * - G6
     - medium
     - The census and its synthesis figures predate the move of the block stages, and the claim that ``store_busy`` holds the data path gate open while they load is proved nowhere. Mutant 20 (the data path gate's test enable inverted) survives, and no test shows that a gate closes.
     - The bench and the unit proofs were run again on the moved stages. Mutant 20 is proved for the block former, flatness, transform and sizer at the inputs of the units that read them, and its packer half is not decided (mutant proofs, section Data path gate).
     - ``make mutant-proofs`` (front half and its failing variant) and ``make datapath-gate-packer``, which fails (open). The cross-unit ``store_busy`` rule is not proved on its own (open).
   * - G7
     - low
     - The plan said every enable comes from registers of its own unit, which is false for the packer's, the history gate's, the threshold gate's and the reset groups' gates, and gave 6,635 held flops where the census counts 6,130.
     - The specification names the enables from other units, counts depth on the synthesized netlist without layout buffers, and gives both figures.
     - The specification, section Clock gates.
   * - G8
     - low
     - The pin order was not enforced (the pin script constrained regions only), and the integration notes still gave release 1.1's die.
     - The pins are placed in release 1.1's order from ``flow/pin_order.txt``, the scan stitch keeps the scan pins where that file puts them, and the floorplan check fails on a pin out of order. The integration notes give release 1.2's outline.
     - ``make check-floorplan``, seen to fail on a trial layout in which the scan stitch had moved five south pins out of order.
   * - G9
     - low
     - The 25 ps setup goal had no measured basis, and synthesis estimated 18 ps on the requantization path into the packer's early codes.
     - Measured on the layouts: the ECO stage read 38.7 ps at SS in every functional mode on the final trial.
     - The goal ``setup_slack_ns`` in the sign-off configuration.

Release 1.3
-----------

The plan of release 1.3 (specification, section Release 1.3) was reviewed against the requirements, the specification and the flow's scripts, on a build with spare cells. The review ran the spare check, the hand-off's spare list, the clock report at SS, TT and FF and the equivalence proof on that build's final layout. It timed the clock arrivals around every island at SS and FF on extracted wires, counted the spare cells within 25 um of every point of the standard-cell area on a 2 um grid, and ran the clock gate trim once more on the clock tree database. It found the cases below. It found these sound: the flow steps that could move, size or remove a spare cell (the final layout holds all 780 spare cells and 66 ties as listed), the chains with their stitch, reorder, rule and order file, the tie nets (40 or 80 loads on a TIELOx1, which neither the Liberty views nor the constraints limit, and too short for an antenna violation), the equivalence proof with the 78 spare registers (EQUIVALENT in 38 s), and the prune before the sign-off. The prune removes no file that a planted fault, the sign-off or the signed hand-off reads, and its count follows the build link and counts disk blocks, which lie above the byte count that the sign-off compares with 3 GiB.

.. list-table:: Review cases of release 1.3
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - G10
     - high
     - A change of release 1.1's size at the ``peak_fullness`` flops (15 AND2 and a decode of about 14 two-input gates once its AND5, AND3 and OR4 are split) finds two islands within 25 um, ``i28`` and ``i29``. They hold 6 AND2, 2 AO22, 4 NAND2 and 4 inverters. Over the standard-cell area only 16% of the points have 15 AND2 within 25 um (35% counting the AO22), and 310 of 4,457 points have a single island within reach. The mix is derived for one island, not for the islands within reach.
     - The floorplan step counts the spare cells of each type within reach of every point of the standard-cell area and fails below the planned change: 15 gates that can form an AND of two flops, 30 two-input gates in all, an inverter and two registers. Holding that change within 25 um would take about twice the spare area and the cell area past its target, so the reach is 50 um, and every island still holds the whole mix within 25 um of every point (specification, section Release 1.3, Spare cells).
     - The floorplan step (``flow/spares.tcl``), which passes at 50 um and fails at 40 um (269 of 4,457 points short).
   * - G11
     - medium
     - The hand-off's spare list gives each island's nearest ungated ``clk`` leaf with an added skew of 0.2 to 8.8 ps against that leaf's own registers, but hold depends on the partner register. At FF the registers within 25 um of island ``i15`` arrive up to 21 ps after its leaf (170.6 against 191.6 ps). A spare register on that leaf that feeds one of them directly or through one gate misses hold, because an SDFHx1 takes about 30 ps from clock to QN and the capture needs about 7 ps of hold time, 8 ps of uncertainty and the derate on the clock path that they do not share. The nearest leaf of islands ``i00``, ``i04``, ``i27`` and ``i31`` is 35 to 38 um away, past the reach, and over the data path the nearest ungated leaf is up to 22 um away (``i17``), while most registers there sit behind the data path gate. The specification also names the leaf nets ``clkbuf_leaf_*_clk``, which are the buffers' names, where the nets are ``clknet_leaf_*_clk``.
     - The specification has a metal change choose the leaf by its arrival against the partner register, allows a leaf behind the gate of the group that a spare register joins, with that group's enable, and has the change judged by the sign-off's timing on extracted wires at both corners, with an island's BUFx2 as hold delay. The leaf nets are named ``clknet_leaf_*_clk``. The spare list still gives the nearest leaf and its added skew only, not the leaf's arrival against the registers around the island.
     - The sign-off of a metal change. The arrivals in the spare list are not covered.
   * - G12
     - medium
     - A metal change stops at its first edit. On the floorplan database the router refuses to disconnect or connect any pin of a dont_touch spare cell (ODB-0369, ODB-0370) and any pin on a dont_touch tie net, the spare register's clock included (ODB-0372). The specification says only that a change cuts one wire. Once a tie net is cleared, its other 39 or 79 spare inputs are open to any repair that the change runs.
     - The specification gives the rules for a metal change: clear dont_touch on the cells used and on their tie net, make the connections, set dont_touch again on the tie net and the unused cells, and run no step that places or sizes a cell, which the frozen check of the base layers judges.
     - The frozen check of a metal change's sign-off. No change has been made yet.
   * - G13
     - low
     - A spare register taken into use stays off the chains with its scan enable and scan input tied low, so the block gains a register that scan can neither load nor read. The chain rule, the chain file and the shift simulation all still pass.
     - The specification has the change stitch the register into the nearest chain of its clock (``SI`` from a neighbour, ``SE`` on ``scan_en``), which keeps the chains within 8 flops, write the chain file again and run the chain shift.
     - The chain rule of the floorplan check and the chain shift on the changed netlist. No change has been made yet.
   * - G14
     - medium
     - The goal ``hold_slack_ns`` of 8 ps is judged at sign-off, but the ECO stage pads hold to 8 ps on its own extraction, and this build's ECO ends at 8.2 ps at FF. In release 1.2 the sign-off read 5.5 ps from ``u_reg_block.cfg_flat_thresh[7]`` into ``u_pixel_input.pend_flat_thresh[7]`` in shift and capture, where the flow read 8.1 ps (run signoff-13), so the goal misses by about 2.6 ps. When the review ended, neither the ECO script nor its settings had changed, and the specification said nothing about the gap.
     - The ECO stage times each mode on parasitics from the extractor that the sign-off runs, read before the constraints as the sign-off reads them, and judges hold at TT too. On release 1.2's routed database the flow and the sign-off then agree within 0.05 ps at FF in every mode. With spare islands a gap of up to 0.6 ps remained on a ``clk`` to ``clk_reg`` path, so the ECO pads to 9 ps (specification, section Release 1.3, Hold at sign-off).
     - The sign-off goal ``hold_slack_ns`` in the release run, and its record of the flow's and the sign-off's worst hold in every mode.
   * - G15
     - medium
     - The clock gate landing check judges a branch by its mean alone. By the specification's own account (section Clock tree with spare islands), the data path branch of the first layout with spares had its mean on the aim while its far leaves reached 347 to 356 ps, so that branch passes the landing check, and a like branch under 350 ps passes every check. The tolerance takes the trim's step and the change from estimated to extracted wires, but not the change after the trim. In this build that change moved ``u_flatness.u_threshold_gate`` by 12.5 ps at SS (G16), and it lands 1.9 ps inside 20.5 ps.
     - The clock report also fails a gate whose latest register lies more than the tree builder's 40 ps skew target after the mean of its registers. The first layout with spares fails it at SS (+44.1 ps behind the data path gate). The drift after the trim is not a term of the tolerance, which stays derived from release 1.2's layout.
     - ``make clock-report`` and the planted fault ``gate_off_aim``. The first layout with spares, built again from its commit, fails the new rule.
   * - G16
     - medium
     - After its second pass the trim left ``u_flatness.u_threshold_gate`` at +7.9 ps at SS with one delay buffer. The timing repair and legalization after the trim took it to +20.4 ps on the tree stage's database and +18.6 ps extracted, and nothing measures a gate again before the clock report at sign-off. In each pass the default choice is also no delay buffer, so in the second pass a gate whose first pass added delay buffers keeps them only if a trial beats its start. Otherwise it lands a whole buffer early (18.7 to 25.2 ps at SS). In this build the first pass added none. ``clk`` reaches 323.7 ps at SS.
     - The second pass starts from the gate's own delay buffers and keeps them unless a trial beats them. The tree stage does not measure the gates again after its repair. The clock report at sign-off judges the final layout.
     - ``make clock-report`` in ``make signoff``. A measurement at the tree stage is not made.
   * - G17
     - low
     - A proof that passes the wall limit of 1,800 s fails as TIME-OUT, and the checker's own budget of 7,200 s no longer cuts its search for the register relation. A slowed proof still holds ``make signoff`` for up to 30.5 minutes before it fails. The verdict script also reports any exit 1 as NOT EQUIVALENT without reading the verdict, so the planted fault ``tdo_inverted`` would count an exit 1 whose report gives another verdict as a catch.
     - Exit 1 counts as NOT EQUIVALENT only when the report gives that verdict, and any other exit 1 fails as a run that did not decide.
     - ``make equivalence`` and the planted fault ``tdo_inverted``.

Release 1.4
-----------

The plan of release 1.4 (specification, section Release 1.4) was reviewed against the requirements, the interface document and the specification, with the ECO as built: its RTL patch, script, chain order, make rules, sign-off configuration and proof, the ECO netlist and layout, and release 1.3's netlist. The review traced every tapped net of release 1.3's netlist with the cell functions of the Liberty views, enumerated all 2\ :sup:`19` values of the cone of bit 3 of the read value, compared the ECO layout's DEF with release 1.3's net by net, and ran the floorplan check, the spare check and the chain order script on the ECO layout. It timed nothing and built nothing. It found these sound: the function of every tapped net (the active-high register reset and its complement, the write decodes of words 6 and 7 with ``wstrb[0]``, the QN polarities of ``w_data[3]`` and the event samples, the read decodes and bit 3 of the read value, which is 0 at words 6 and 7), the next-state functions of the ECO netlist against the patch (a count wins over a clear, ``wstrb[0]`` low keeps both bits, ``reg_irq`` over 4 bits, each reset), the scan enable's polarity and the chain's parity with two more inverting flops, the spare check, and the layers: 32 nets change, all on M1 to M4, and the special nets are unchanged.

.. list-table:: Review cases of release 1.4
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - G18
     - high
     - The floorplan check's chain rule leaves every register with the spare prefix out of its count of scan flops, the two used spare registers too, while the chain file lists them: on the ECO layout it counts 10,340 scan flops against 10,342 in chains and fails, so the ECO's own checks and its sign-off could not pass.
     - The check takes the list of the spares that the ECO used (``--spares-used``) and counts them as scan flops, while the 76 unused spare registers stay off the chains and out of the count.
     - The floorplan check on the ECO layout in ``make pairs-dropped-checks``: 12 chains of 861 to 864 flops traced in the layout.
   * - G19
     - medium
     - The interface document said that a dropped pair is counted on the second ``clk_reg`` edge after its acceptance in functional and in test mode. In the RTL that holds only for a pair accepted on a ``clk_reg`` edge. Otherwise it is the third edge, and in test mode, where ``clk_reg`` is ``clk``, the two-cycle event is sampled twice and counted twice. A testbench written from the text fails on half the phases.
     - The interface document gives the second edge for a pair accepted on a ``clk_reg`` edge and the third otherwise, notes that the zero-delay simulation counts the second case one edge early, and gives the double count in test mode, as in release 1.3.
     - The bench cases of bit 3, which judge the bit at the ports against the reads of ``DROPPED_PAIRS``.
   * - G20
     - medium
     - The first bench patch only widened the read-back mask of ``IRQ_ENABLE``, so no run read bit 3 or judged ``reg_irq`` from it, and the proof judges the registers but not ``s_axi_rdata[3]``. A mutant that leaves bit 3 out of the read value at either address survives both.
     - The bench patch adds the cases of bit 3 to the existing runs: a count and a clear on one edge, clears with ``wstrb[0]`` or ``wdata[3]`` low, each reset alone with an access in the first cycle after it, and ``reg_irq`` with bit 3 enabled and masked, each followed by reads.
     - The runs ``slices``, ``resets``, ``tap`` and ``model`` of the bench of the ECO's configuration, which judge every read of ``IRQ_STATUS`` in bit 3 by the port rule and fail on release 1.3's RTL, and the reference model's check ``irq_register``. The ECO's configuration keeps release 1.3's coverage (99.7% of lines and branches) and mutants (29 of 30, 18 of 20).
   * - G21
     - medium
     - The ECO routes the whole clock leaf ``clknet_leaf_12__0002_`` again (28.9 to 33.1 um of wire, two more clock pins), and its 20 other sinks include hold paths from ``clk`` of the tightest kind. Release 1.3's ECO stage ended at 9.1 ps of hold at FF against its 9 ps margin, and nothing timed the leaf's sinks again.
     - The arrivals at the leaves around the island and at the partner registers are measured again on the ECO layout (``make pairs-dropped-leaves-after``): the leaf arrives 0.6 to 1.4 ps later at SS and FF, within the spread of the other leaves, and ``clk_reg`` keeps 394.8 to 401.8 ps at SS. The flow's ECO stage runs as a report on the ECO's database and must find every mode within its margins.
     - ``make pairs-dropped-repair-check`` (hold 9.1 ps at FF in every mode) and the sign-off's slack check on the ECO layout.
   * - G22
     - medium
     - The ECO read whatever release 1.3's final database the build held. A rebuild of release 1.3's ECO stage began during the first check run (its stamp holds the thread count), and had it given another database the frozen check would have passed against a base that is not the one on the masks.
     - The ECO rule fails unless release 1.3's final DEF has the checksum of run signoff-15, ahead of the script. Release 1.3's stages are built with their own thread counts, which the rules of release 1.4 do not change.
     - The ECO rule's checksum test, seen to fail on a DEF with one byte changed.
   * - G23
     - low
     - The script cleared dont_touch on the 15 used spares and on the clock leaf and set it again only on the tie nets, so a later repair could size a used spare or buffer the leaf.
     - The used spares are set dont_touch after the ECO, and the leaf gets back the state that it had.
     - The repair check, which would add no cell, and the frozen check of the next metal change.
   * - G24
     - low
     - The patterns that found the leaf's partner registers also matched ``s_axi_rdata[30]``, ``s_axi_rdata[31]`` and ``cfg_init_fullness[10]`` to ``[14]``, so the specification's arrival ranges were off by up to 0.5 ps. The choice of leaf stands.
     - The patterns match the registers exactly, and the ranges were measured again.
     - ``make pairs-dropped-leaves``.
   * - G25
     - low
     - The goal of 32 nets routed again is one run's figure: 31 planned nets and one neighbour (``_0032_``) that the router moved. A neighbour is held to no layer range, so a moved neighbour could take M5 to M7 and fail the frozen check, and a second moved neighbour fails the goal.
     - The goal stays at 32 with its derivation in the specification, and the ECO runs with a pinned thread count (4), so that it repeats exactly. Both failures would be loud. Holding the neighbours of the island's window to M2 to M4 as well was not tried.
     - The frozen check and the goal ``nets_rerouted`` in the sign-off of the ECO.

Release 1.5
-----------

The plan of the 0.9 ns grade (specification, section Release 1.5) was reviewed against the requirements, the specification, the interface document, the floorplan document and the integration notes, with the grade's RTL, constraints, flow and the layout of run signoff-18. The review timed that layout on its own with the flow's extraction at SS and FF: the crossings between ``clk`` and ``clk_reg`` each way, the register block in capture, the lockup latches in shift, the pixel and link ports, the rate loop step by step and the register clock in test mode. It ran no simulation and no extraction of its own, and the macros have no SS view. Cases that did not break are listed after the table.

.. list-table:: Review cases of release 1.5
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - G26
     - high
     - The integration notes told the tester to capture at up to 1.0 GHz and the interface gave capture as ``clk`` 1 ns. A die whose row-two adder path (+54.5 ps at SS) is 60 ps slower than modelled passes a 1.0 ns capture and fails at 0.9 ns in use, so the at-speed test would not screen the grade.
     - The scan procedure captures at up to 1.11 GHz, and the interface gives every mode's periods of the grade.
     - ``scripts/check_clock_docs`` in ``make ci-docs`` compares both documents with the mode constraints, and fails on a copy that captures at 1.0 GHz.
   * - G27
     - medium
     - The clock mux that test mode switches (``AO22x2``, select inverted by an ``INVx1``) is not glitch free. A change of ``SCAN_CFG`` bit 0 or ``tap_trst_n`` while ``clk`` runs can give ``clk_reg`` a short extra rising edge at an untimed moment, which can corrupt a register access in progress. The sign-off's crossing entry for ``scan_cfg`` takes it as static. The hazard predates release 1.5; the clock gate removes the case of a runt from the divided input alone.
     - The interface (section Scan) and the integration notes (Scan, steps 1 and 5) require ``clk`` stopped low while test mode changes and both resets after it is left. The RTL keeps its mux.
     - The documented procedure. No bench case leaves test mode through the TAP, and a zero-delay simulation cannot show the runt; listed as open.
   * - G28
     - medium
     - The specification gave the rate loop's tightest step, the table read, as +136.6 ps from global routes. On the routed layout it is +114.5 ps, and it rests on the table macro's typical view and on a clock lead of 78 ps that the flow does not aim at (its aim is 40 ps). The loop table also gave the ``peak_fullness`` path as the table address and left out the table's clock gate enable.
     - The loop is quoted on the final layout's extraction with both paths of cycle 3 and the gate enable, and ``make rate-loop-census`` runs in ``make signoff`` with a floor of 25 ps, once with the constraints' 10% derate on the table and once with 1.36 (+114.5 and +57.8 ps). The floorplan document states the macros' actual lead.
     - ``make rate-loop-census``, seen to fail with a floor of 200 ps.
   * - G29
     - medium
     - The integration notes left the chip 0.93% of drop at the workload, from 1.47% at 54.3 mW. The grade drops 1.51% on VSS, so a chip that took 0.93% would reach 2.44% at the workload, past the 2.4% that the requirement's 3% at 1.25 times allows.
     - The notes' section Release 1.5 gives the drop on both rails and the chip's share of 0.88%.
     - The sign-off's ``ir`` check of the release run, whose figures the notes quote.
   * - G30
     - medium
     - The integration notes still gave the register clock at 395 to 402 ps at SS, and the timing models' arcs as including the divider. The grade's register clock lands at 314.5 to 322.9 ps, so the AXI4-Lite outputs change about 80 ps earlier than a chip balanced on the old figure assumes.
     - The notes give both trees at SS, TT and FF, say that the AXI4-Lite ports must be timed again with the grade's views, and give the views' worst difference to flat timing (11.0 ps worse at SS on the register ports).
     - The hand-off's model check (within +2 and -20 ps) and the clock report of the release run.
   * - G31
     - low
     - The specification cited a section Results that does not exist, kept a placeholder for the power, and gave ``clk_reg`` as 13 ps after the ``clk`` mean where the clock report gives 20.2 ps.
     - The edge timing, the power and drop of run signoff-18 and the 20.2 ps (11.7 ps after the ungated registers) are cited, and ``make edge-timing`` is listed under Checks.
     - ``scripts/check_docs`` and the run record of the release run.
   * - G32
     - low
     - The interface gave the AXI4-Lite ports 500 ps in capture, where the constraints give 450 ps, and the integration notes gave ``reg_irq`` 1,000 ps, where the constraints give 400 ps (func, bist) and 450 ps (capture).
     - Both tables follow the constraints.
     - Reading of the tables against the SDCs; no check compares them.
   * - G33
     - low
     - The floorplan document's logic budget (760 and 720 ps), SRAM read stage (600 ps) and power and drop estimates were those of 1.0 GHz, and its clock section did not name the clock gate.
     - The document gives the figures at 0.9 ns beside them, states that the power estimate of 55 mW still bounds the grade's 54.0 mW, and names the gate.
     - Document review.
   * - G34
     - low
     - ``macro_mw`` had been scaled from release 1.3's Liberty figures, so the macros counted 3.312 mW (256x64, on average) and 1.093 mW (table) against 3.333 and 1.111 mW at 0.9 ns.
     - The configuration adds the rest to the grade's own Liberty figures at the workload (2.376 and 0.635 mW).
     - The sign-off's ``power`` and ``ir`` checks of the release run.
   * - G35
     - low
     - The tree stage balances the register tree in test mode on the mux's input arrivals and takes the functional lead as the gate's delay (24.4 ps), but the mux's two arcs differ (45.4 against 26.1 ps at SS), so the stage believed the register block 26.1 ps ahead of ``clk`` in test mode where it lands 12 to 14 ps behind the ``clk`` mean at SS and about 9 ps ahead at FF. The 20 ps rule of the floorplan document holds, and the capture port skew is 17.2 ps.
     - Left as it is for the grade; listed as open.
     - The sign-off's capture timing; the clock report does not yet print the test-mode arrival.
   * - G36
     - low
     - The latest ``clk`` register at SS (325.3 ps) is a block stage behind the data path gate (aim -10 ps) and a stage gate (aim +18 ps), 24.7 ps under the limit, while the landing check accepts each gate within 20.5 ps of its aim. Two late landings within tolerance could reach about 360 ps.
     - The specification states the headroom, and the clock report's insertion check fails such a layout.
     - ``make clock-report``.
   * - G37
     - low
     - Mutant 22 (the mux's functional select held at 1) survives since the clock gate: the gated pulses lie within those of ``clk``, so the mutant is equivalent, and it was not recorded.
     - The mutant proofs prove it equivalent (job ``mux_select``), and fail on a miter whose divided clock is a free signal as release 1.4's divider gave it.
     - ``make mutant-proofs``.
   * - G38
     - low
     - The hand-off of the reviewed build recorded a work tree with changes (commit b7a0ff0, dirty), so its views could not be tied to a commit.
     - ``make handoff-signed`` fails a release whose manifest records changes, and the release run builds from a clean checkout.
     - ``make handoff-signed`` with ``--release``, seen to fail on that manifest.

Cases that did not break, from the review's own timing of the layout at SS and FF: each rate loop step is one ``clk`` cycle with no multicycle exception; ``clk`` to ``clk_reg`` setup +192.4 ps and hold +11.7 ps (removal +13.4 ps), ``clk_reg`` to ``clk`` setup +258.4 ps and hold +35.3 ps; ``reg_phase`` and ``reg_irq`` met; the only falling-edge elements are the two lockup latches; in capture ``clk`` reaches all 329 register block clock pins and the counters keep +98.9 ps; shift hold into the lockups +25.4 and +21.0 ps at FF; the pixel and link ports keep over 110 ps of setup and 14 ps of hold; the divider's clear forces the gate's enable low, so a pulse can be dropped but never shortened, and the gate's enable check keeps +388.4 ps of setup and +48.9 ps of hold.
