r1: trial synthesis
===================

The first full-size RTL was synthesized at the slow
corner with registers kept, ideal clocks and a fan-out wire estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (with the 40 macros)
     - 80,662
   * - Registers
     - 16,844
   * - Area, cells and macros
     - 66,775 um2 (macros 55,038 um2 by their Liberty area)
   * - Worst slack, total negative slack
     - -317 ps, -650 ns

The count is within 4% of the planned 84,000 cells at ``RM_BANKS`` = 16,
while 8 banks would give about two thirds of it, so the sizing
parameter stays at 16.

Every failing endpoint of the worst twenty was in stage 2 of the
reverse-map bank::

    Endpoint u_rm_xbar.gen_rm_bank[12].u_rm_bank.buffer_entry[51]$_DFFE_PP_/D, slack -317.0145
    Startpoint u_rm_xbar.gen_rm_bank[12].u_rm_bank.buffer_count[0]$_SDFF_PP0_/CLK
    ...  _124180_/A -> Y (INVx4_ASAP7_75t_SL)   fanout 44
    ...  _142959_/A -> Y (INVx5_ASAP7_75t_SL)   fanout 54
         1109.1385   arrival
          792.1241   required

The write-buffer bypass compare, the entry update and a select that
fans out to every buffer bit sat in series behind the SRAM read. The
fix is run r4.
