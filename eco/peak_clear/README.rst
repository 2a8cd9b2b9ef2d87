Testbench of release 1.1
========================

Release 1.1 is checked by the testbench of release 1.0 with ``tb.patch`` applied, next to the RTL with ``rtl.patch``. ``make peak-clear-source`` writes both to ``build/peak_clear/source``, which the sign-off configuration of release 1.1 reads. The runs, their plusargs and the checks of release 1.0 are kept. The checks of ``PEAK_FULLNESS`` are adapted to the clear, and the new cases are added to the runs whose state they need, so that the bench still has twelve runs.

Expected value
--------------

The reference package holds a model of ``PEAK_FULLNESS`` (``peak_register``) that sees only the ports. For every block it keeps F_m from the bench's reference, the ``clk`` edge that accepted the block's last pair, and the edge that transferred the word holding the block's first bit. The block is recorded between these two edges. A clear acts on the ``clk_reg`` edge at which ``bvalid`` rises, and a read samples the register on the edge at which ``rvalid`` rises. The monitor takes both edges from ``reg_phase`` and the AXI4-Lite outputs, one ``clk`` cycle before the sample in test mode and two otherwise.

A read is judged against the last clear before its sampling edge and the last core reset, with each block in one of three classes:

.. table:: Blocks of a read of PEAK_FULLNESS

   ==============  ==========================================================================
   class           block
   ==============  ==========================================================================
   counts          last pair after the clearing edge, first word out by the sampling edge
   left out        first word out by the clearing edge, last pair at or after the sampling
                   edge, or last pair before the first cycle of a core reset
   free            any other block, which is in flight at the clear or at the read
   ==============  ==========================================================================

The read must return the highest F_m of the blocks that count, or 0 if there are none, or the F_m of a free block above it. These are exactly the values that a choice of the free blocks can give. A read is judged once the reference has coded every block whose last pair came before its sampling edge, and a run fails if a read is still open at its end, if a read is sampled in the first 9 cycles of a core reset, or if a core reset cuts a row that a pending read depends on. While the encoder is stopped no block is free, so every read there has a single value.

The rule uses the word transfer because the recording can't be bounded in cycles at the ports. In the runs below the recording came 23 to 1,050 ``clk`` cycles after the last pair while ``enc_ready`` was high, and up to 4,107 cycles in ``stalls``, where the link stops. The first word left 14 to 38 cycles after the recording with the link ready, and up to 6,294 cycles in ``highmark``.

A block recorded on the sampling edge of a read is free, and the bench needs that. The simulator gives the ``clk_reg`` flops the value that the rate control takes on the same edge, whereas in silicon the hold check of that path gives them the value before it.

New cases
---------

.. table:: Cases of PEAK_FULLNESS by run

   ============  ===========================================================================================
   run           cases
   ============  ===========================================================================================
   ``workload``  16 clears while slices 1 and 2 are coded, with random data and strobes 0 to 15. Each is
                 followed by a read at once and another 400 to 445 cycles later. The steps of 3 cycles put
                 4 clearing edges on the recording of a block. The figure is still taken over slices 1
                 and 2.
   ``table``     Writes to the six RO registers are ignored as before. With the encoder stopped, a read
                 and a write of ``PEAK_FULLNESS`` are requested at the same ``clk_reg`` edge. Both
                 handshakes must end on one edge, the read must return the old value with OKAY, and a
                 read after it must return 0. After the next slice a write with ``wstrb`` 0 and data
                 0xFFFFFFFF must clear the register too.
   ``bist``      A slice before the runs leaves a value that the runs with the inhibit bit, the 0 update,
                 the restart and the TAP resets must keep. In the full run the value must still be
                 there, and a write must clear it while ``STATUS.bist_active`` is 1. The slice after the
                 run must set it again.
   ``tap``       In test mode, where ``clk_reg`` is ``clk``, a read of the value of the first slice, a
                 write and a read of 0.
   ``resets``    ``reg_rst_n`` alone keeps the value for the first access after it, and a write waiting
                 in ``reg_rst_n`` is taken at the first chance and clears the register.
   \             ``reg_rst_n`` from 4 cycles before a write's request to 2 cycles after it with ``bready``
                 high, and at 2 and 4 cycles with ``bready`` held for 6 ``clk_reg`` cycles. Each write
                 follows a one-row slice, so the value before it is never 0. A write answered OKAY must
                 leave the register at 0. A write without a response must leave the old value or 0, and
                 it is written again. The run fails unless both a cut write and an answered one occur.
   \             ``rst_n`` 0 to 5 cycles after a write's handshake, a write waiting in a core reset and one
                 waiting in both resets, each answered OKAY and read as 0.
   \             12 clears while a one-row slice is coded after ``rst_n`` was released at either ``clk_reg``
                 phase, which puts recordings on the clearing edge in one and on the ``clk`` edge before it
                 in the other.
   ============  ===========================================================================================

``check_counters`` reads ``PEAK_FULLNESS`` through the model in ``workload``, ``natural``, ``noise``, ``table`` and ``highmark``, where release 1.0 accepted the highest block fullness or the highest initial fullness. The interface document now defines the register by the F_m of recorded blocks alone, so the initial fullness is no longer accepted.

On the RTL of release 1.0, where a write to the register is ignored, the runs ``workload``, ``table``, ``resets``, ``tap`` and ``bist`` fail, and the other seven pass.

The interface document marks the outcome free for a block recorded on the clearing edge, so no run can tell whether the clear won over it. A version of the RTL in which the update wins passes every run.
