Hold buffers on functional flop D pins, run hold-2
==================================================

Release 1.0 carries 3,558 hold buffers, and the hold census puts 2,863 of them on functional flop D pins, against 1,554 in run hold-1a before the chains were reordered by clock leaf. This run traces that rise on the layout of release 1.0 (run signoff-9). ``make hold-trace`` (``scripts/hold_trace.mk``, ``scripts/hold_trace.tcl`` and ``scripts/hold_trace``) takes the hold buffers out of a copy, routes it globally and takes every hold check under the flow's 8 ps margin apart into the launch clock's early arrival, the capture clock's late arrival, the common path credit, the data path and the hold requirement, in each mode at SS and FF. It also times the layout with its buffers on extracted wires, on global routes and on the placement, times the clock-tree stage's layout as its repair saw it, and follows each hold buffer's fan-out to the checks that it feeds. The layout of run hold-1a was traced the same way for comparison, with ``HOLD_TRACE_COMPARE`` naming its trace. Each trace ran on a build folder holding copies of the layout's DEF files and stage logs, at 6 threads, in about two minutes.

Cause
-----

Of the 949 functional flop D checks that miss 8 ps without their buffers, 831 run from register to register and 118 from input ports. Every register-to-register check would meet the margin at zero skew, and none launches and captures on the same leaf. They miss because the capture clock is late.

.. code-block:: text

   cause                           checks  under 0 ps  skew  data path  hold and uncertainty  slack
   clock skew alone                   831         771  27.9       39.9                  14.2   -1.8
   input port                         118         114     -          -                  14.9  -29.3

   launch registers                   capture registers             clock branches               checks  skew  data path  gates
   u_line_store.ls_above_unit[*]      u_block_former.blk_above[*]   clk to u_datapath_gate.u_icg    256  28.1       39.9      1
   u_line_store.ls_second_unit[*]     u_block_former.blk_pixels[*]  clk to u_datapath_gate.u_icg    256  27.6       38.9      1
   u_line_store.ls_first_unit[*]      u_block_former.blk_pixels[*]  clk to u_datapath_gate.u_icg    238  27.4       40.1      1

Three register groups hold 750 of the 831 checks, and about 2,300 hold buffers feed them. The line store's output registers sit on ungated ``clk`` leaves and drive the block former's pixel registers through one inverter, 39 to 40 ps including the clock-to-output delay. The block former is clocked behind the datapath clock gate, whose branch leaves the tree at its root. At FF on extracted wires the capture clock of these checks arrives 25.8 ps after the launch clock (median, net of a 5.0 ps common path credit). The two leaves share only the root buffer, so the 5% early and late derates act on nearly the whole clock path and make up about 16 ps of that figure before the credit. The rest is the gated branch's own lag and the spread of the leaves. The tree builder balanced the branches at SS, where the gated leaf drivers arrive 1.6 ps after the ungated ones on average, while at FF they arrive 5.7 ps later on the early side and 9.3 ps later on the late side. In all, 793 of the 831 checks cross from ungated leaves into the gated branch (``u_pixel_input.pend_flat_thresh`` to ``u_flatness.thresh`` and ``u_rate_control.dec_stuff`` to ``u_packer.block_stuff`` among them). Another 37 cross into the register tree, whose clock arrives about 120 ps after ``clk`` for the test-mode balance (``u_rate_control.table_rdata`` to ``u_reg_block.s_axi_rdata``, 26 checks), and one runs from the clock divider at the root. The 118 port checks follow from the zero minimum input delay at the mean clock arrival.

The reorder moved no register. Each of the 10,411 registers and 13 clock gates hangs on the same leaf in the layouts of runs hold-1a and signoff-9, and 938 of the 949 checks miss in both. The rise has two parts. In run hold-1a, 752 of the buffers in front of these checks also fed a scan input. The clock-tree stage had buffered the line store register's output for a scan link to another leaf, and that buffer delayed the inverter path as well. The census names a buffer after the checks that it feeds directly, so it counted these as scan buffers. With neighbours on one leaf, only 142 such buffers remain. The other part is real. The buffers feeding the 938 checks rose from 2,200 to 2,915, with 1,249 against 1,523 from the clock-tree stage and 1,666 against 677 from the global-route stage and the ECO.

The global-route stage added them. The clock-tree stage pads to 8 ps on placement estimates, which read the skew of the gated crossing 5.7 ps smaller than global routes. Without the shared scan buffers the D checks left that stage close to the margin, so the global-route stage found 792 endpoints under it where run hold-1a's found 138. The table gives medians over the checks under 40 ps.

.. code-block:: text

   layout and wires (func, FF)             run hold-1a         signoff-9
                                           slack    skew       slack    skew
   clock-tree layout, placement estimate    16.7    23.6        13.9    23.6
   clock-tree layout, global routes         14.3    26.8         9.1    29.3
   routed layout, global routes             22.7    26.9        36.5    26.3
   routed layout, extracted                 20.9    28.7        36.5    25.9

The router's repair then padded each of the 746 line store checks that miss in func at FF, including the 440 that already met the margin on global routes, with two buffers on average. Its log shows the passes:

.. table:: Hold repair of the global-route stage of release 1.0, from its log

   =========  ==================  =====================  ======================================
   pass       buffers inserted    worst hold slack (ps)  worst endpoint
   =========  ==================  =====================  ======================================
   start      0                   -2.8                   a ``u_block_former.blk_pixels`` D pin
   2          991                 +4.9                   a scan input in ``u_link_output``
   5          1,032               +7.98                  a scan input in ``u_rate_buffer``
   final      1,838               +8.2                   a scan input in ``u_packer``
   =========  ==================  =====================  ======================================

806 of its 1,838 buffers came after pass 5, when no endpoint was more than 0.02 ps short.

The D checks end at a median of 37.1 ps on extracted wires in their worst mode and corner, against 20.9 ps in run hold-1a, and 787 of the 949 lie two buffers (25 ps) or more beyond the margin. The global-route estimate agrees with extraction within 0.4 ps of skew here, so the excess is not an artefact of the estimate.

FF asks for the buffers. Without them 694 D checks miss 0 ps in func at FF and 147 at SS, where 114 of them are port checks and most others cross into the register tree. The flow repairs hold in func alone, and only 27 D checks miss in another mode but not in func, 24 of them in shift. Global routes made under the shift constraints read the gated leaves 9.9 ps later than under func, while placement estimates and extraction read all four modes alike, so the shift counts on estimates overstate.

Trial
-----

The trace lists the buffers that feed a single D check and could go with that check still at the margin on extracted wires in every mode and corner. It took these 1,618 buffers (1,217 ``BUFx4``, 401 ``BUFx2``, 153 um\ :sup:`2`) out of a copy, routed the 1,066 changed nets again as the ECO stage does and timed each mode on extracted wires. The router reported no violation on the rerouted nets.

.. table:: Layout of release 1.0 and the trial without the surplus buffers, extracted wires, worst over the four modes

   ==========================================  =================  ===================  ===================
   item                                        run hold-1a        signoff-9            trial
   ==========================================  =================  ===================  ===================
   hold buffers                                4,418              3,558                1,940
   of them feeding the 938 common D checks     2,200              2,915                1,311
   of them also feeding a scan input           752                142                  142
   median worst slack of those checks          +20.9 ps           +37.1 ps             +11.3 ps
   worst hold at FF                            +6.8 ps            +8.2 ps              +7.3 ps
   worst hold at SS                            +21.2 ps           +25.5 ps             +10.1 ps
   worst setup at SS                           +33.0 ps           +29.3 ps             +29.5 ps
   D checks under 8 ps                         0                  0                    9
   ==========================================  =================  ===================  ===================

The trial keeps every check above 0 ps, the sign-off limit with its 8 ps uncertainty, and 9 D checks fall between 7.3 and 8 ps. The same listing on run hold-1a's layout found 573 such buffers.

Changes for the next full build
-------------------------------

Release 1.0 and its flow stay as they are. The next full build should change the global-route stage's repair and the clock tree, and one more setting is worth a trial.

- The global-route stage's repair should pad only the ends that miss the margin. Run hold-1b took that option in every stage and left func hold at -5.8 ps before the ECO stage, which fits the 6 ps by which the clock-tree stage's estimate falls short of global routes on the gated crossing. Taken in the global-route stage alone, where every check already carries the clock-tree stage's padding, it should save about 1,600 buffers (the trial above) and the ECO stage at its 0 ps hold margin on extracted wires catches what remains.
- The datapath clock gate's branch should be brought in line with the ungated leaves at FF, either by a tree balanced at both corners or by feeding the gate from a tree net that the line store's leaves share, which also returns part of the 16 ps of derate. Without buffers, 6 ps less skew at FF lifts 687 of the 746 line store checks above 0 ps and 66 above the margin, 9 ps lifts all of them above 0 ps and 283 above the margin, and 12 to 16 ps lifts 597 to 743 above the margin, which would save most of the 2,300 buffers on these groups. Clocking the line store's output registers behind the same gate would do the same from the RTL side. Neither has been tried.
- Raising the clock-tree stage's own hold target by the 6 ps that global routes add on this crossing would leave the global-route stage less to pad, at the price of more padding before the clock nets are routed. It pays only together with the first change and has not been tried.

``HOLD_SLACK_MARGIN`` stays at 8 ps for the reasons in the floorplan document's section on hold, and ``SCAN_LEAF_PENALTY_UM`` stays at 10 um. The reorder moves no register, so a higher penalty cannot change the D checks, and the scan hold buffers that it removed (2,809 to 638) stay removed.

Notes and what was not checked
------------------------------

The hold census reads a SPEF file before its global-route estimates, and once a SPEF file is read the router's timer keeps the extracted values on every net that a later estimate leaves unchanged. Its columns for global routes and for the copy without hold buffers therefore rest on extracted wires for every net that the removal of the buffers did not touch. On the gated crossing those wires read about 4 ps less skew than global routes, which explains most of the gap between its 217 D checks under 0 ps in func at FF and the 694 of the trace, which times extracted wires in sessions of their own. The census's buffer counts by cause are unaffected.

The trial's rerouted nets were not given the whole-layout rule check, the trial was not passed to the sign-off command, and the tree changes above were not run. Buffer delays for the trial's listing are each buffer's own delay at FF on extracted wires, and checks above the 40 ps listing bound count at 40 ps.
