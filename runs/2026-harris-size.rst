Harris window size at first synthesis
=====================================

The first full synthesis counted the cells of each unit with the Harris
window at its planned size of 5, then again at 3, both with the flow's
synthesis script (``make synth``, hierarchy kept for the count). The
specification's estimate is about 48,000 cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at N = 5
     - cells at N = 3
   * - ``u_harris``
     - 22,326
     - 18,445
   * - ``u_descriptor``
     - 11,155
     - 11,155
   * - ``u_fast``
     - 4,818
     - 4,818
   * - ``u_line_buffer``
     - 4,412
     - 4,412
   * - ``u_window``
     - 3,748
     - 3,748
   * - ``u_keypoint_list``
     - 3,020
     - 3,020
   * - ``u_command``
     - 1,716
     - 1,667
   * - ``u_suppress``
     - 1,272
     - 1,272
   * - ``u_record_out``
     - 911
     - 911
   * - ``u_pixel_in``
     - 895
     - 895
   * - top and reset synchroniser
     - 21
     - 21
   * - total
     - 54,294
     - 50,364

N = 3 comes nearest the estimate, so ``HARRIS_SIZE`` is 3. The count at N = 5
is from commit 379b7fe and the count at N = 3 from the same RTL with the
parameter changed; N = 7 was not synthesised, since the Harris unit alone grows
by about 4,500 cells from 5 to 7 in the unit's own trial. Neither count is
padded or cut: the descriptor (256 compares delayed by three stages, 1,019
flops, each with the inverter that the QN-only flops need) and the Harris
unit are the two units over the plan's figures.

With N = 3 the response shift became N - 1, because at a fixed shift of 4 a
3 x 3 window could never reach the 24-bit clip.
