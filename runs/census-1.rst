Run census-1: timing census of release 1.4 at 0.9 ns
=====================================================

Release 1.4's RTL, synthesized and laid out with release 1.3's flow and the 0.9 ns constraints of the grade (``clk`` 0.9 ns, ``clk_reg`` 1.8 ns), to global route, at commit 5886af3. The census (``make setup-census``) counts every endpoint under the 25 ps bar of setup at SS in func and capture, at placement on ideal clocks and at global route on the built tree with parasitics from the global routes.

The flow's tree stage stopped on the first try: the trim of the RTL clock gates kept a list of tree nets that held a gate delay buffer, which the trim of that gate destroyed and made again, and the next gate then read the destroyed buffer. The 1.0 GHz layouts never put a delay buffer on the gate that was trimmed first. The list now leaves gate delay buffers out (commit 5886af3), and nothing else of the flow changed.

Results
-------

.. table:: Endpoints under 25 ps at SS

   =============  =======  =========  ========  ========  ==============================================
   stage          mode     endpoints  under 0   worst     where
   =============  =======  =========  ========  ========  ==============================================
   placement      func     0          0         +40.4 ps  none under the bar
   placement      capture  31         28        -187.3    ``u_reg_block`` counters at the ``clk`` rate
   global route   func     4          0         +21.3     ``u_transform`` row-two adders
   global route   capture  5          0         +17.9     ``u_transform`` row-two adders
   =============  =======  =========  ========  ========  ==============================================

At global route every endpoint under the bar lies in ``u_transform``, in three register group pairs:

.. code-block:: text

    worst  ends  depth  cells   wire  fo   launch capture  vt mix / start group -> end group   (func)
     21.3     1     16  710.7    7.5   6    329.8   326.0  L:16 SL:1 / u_block_former.blk_pixels -> u_transform.row_two_narrow
     21.4     1     17  723.5    2.5   3    323.7   318.2  L:18 / u_transform.row_two_wide -> u_transform.coef_data
     22.7     1     17  712.4    6.6   7    328.7   326.3  L:16 SL:2 / u_block_former.blk_pixels -> u_transform.row_two_middle
     24.7     1     17  716.6    2.2   4    325.8   325.8  L:17 SL:1 / u_transform.row_two_middle -> u_transform.coef_data
    (capture)
     17.9     2     16  712.7    7.9   6    329.1   324.4  L:16 SL:1 / u_block_former.blk_pixels -> u_transform.row_two_narrow
     21.2     1     17  723.5    2.5   3    322.9   317.3  L:18 / u_transform.row_two_wide -> u_transform.coef_data
     22.1     2     16  685.2    3.0   6    328.6   322.3  L:16 SL:1 / u_block_former.blk_pixels -> u_transform.row_two_middle

Worst setup between clocks at global route in func: ``clk`` to ``clk`` +21.3 ps, ``clk`` to ``clk_reg`` +122.1 ps, ``clk_reg`` to ``clk`` +178.8 ps, ``clk_reg`` to ``clk_reg`` +390.6 ps. The flow's own report of the stage read setup +21.5 ps at SS and hold +8.0 ps at FF.

Reading the paths
-----------------

The worst path starts at ``u_block_former.blk_pixels[353]``, passes two inverters and then twelve full adders (``FAx1``) of the lifting step's carry chain, and ends at ``u_transform.row_two_narrow[2][1][0][9]``. Its cells take 711 ps and its wires 8 ps. No net on it drives more than six pins, and all cells but one inverter are LVT. The launch register sits on the data path gate's branch at 329.8 ps and the capture register behind the data path gate and the row-two gate at 326.0 ps, so the tree neither helps nor hurts it. The other pairs are the same chains of adders into ``row_two_middle`` and from the row-two registers into ``coef_data``. These paths end 4 to 7 ps short of the bar because the flow repairs setup only to its own margin of 10 ps ahead of routing, and they leave SLVT full adders, wider cells and the ECO stage's 25 ps margin on extracted wires to reach it.

At placement the capture mode finds the register block's 32-bit counters (``DROPPED_PAIRS``, ``SLICE_COUNT``, ``FLAT_BLOCKS`` and ``RAW_BLOCKS``), whose ripple increments are 34 to 36 cells deep and take 900 to 960 ps. In func they run on ``clk_reg`` at 1.8 ns, and in capture the register block runs on ``clk`` at 0.9 ns. The flow's capture repair after the tree (80 ps margin) cures them: none is under the bar at global route.

No endpoint of ``u_rate_control`` is under the bar at either stage. The crossings between ``clk`` and ``clk_reg`` keep more than 120 ps each way.

Not checked
-----------

The census was not routed, extracted or run through the sign-off. Hold was read only from the flow's stage summary. Shift and bist were not counted.
