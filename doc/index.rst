Slice encoder documents
=======================

The slice encoder compresses one slice of a display stream to 8 bits per pixel at one block of 8x2 pixels per 8 cycles of a 0.9 ns clock (1.0 GHz up to release 1.4). Its documents are listed below in the order in which they are usually read.

.. table:: Documents

   =====================================  ====================================================================
   document                               contents
   =====================================  ====================================================================
   Slice encoder specification            data flow, bitstream, rate control, clocks, resets and test
   Slice encoder interface                ports and their budgets, register map, requests that meet, resets
   Slice encoder floorplan and budgets    outline, macro and pin placement, power grid, clocks, budgets
   Slice encoder design review            failing cases found in review, their fixes and covering runs
   Slice encoder integration notes        placement, clocks, resets, power and the test hand-off
   =====================================  ====================================================================
