Cell count per unit
===================

The RTL was synthesized with each unit kept as a module (``make units``) and
its logic cells counted, buffers and tie cells aside. The six memories add
six instances. The counts below are of the RTL as committed with the
kernel filter, basis generator and transmit input, at the three tap counts
that the specification allows.

.. list-table::
   :header-rows: 1

   * - Unit
     - TAPS 8
     - TAPS 12
     - TAPS 16
   * - sic_clkgen
     - 49
     - 49
     - 49
   * - sic_tx_in
     - 107
     - 107
     - 107
   * - sic_basis
     - 8206
     - 8206
     - 8206
   * - sic_kernel
     - 12819
     - 19075
     - 24216
   * - sic_rx
     - 4200
     - 4200
     - 4200
   * - sic_sched
     - 1395
     - 1395
     - 1395
   * - sic_classify
     - 9270
     - 9145
     - 9196
   * - sic_bank
     - 2844
     - 3000
     - 3000
   * - sic_blend
     - 10920
     - 13896
     - 17778
   * - sic_rls
     - 53772
     - 55557
     - 56453
   * - sic_regs
     - 887
     - 886
     - 887
   * - sic
     - 24
     - 24
     - 24
   * - logic cells
     - 104493
     - 115540
     - 125511
   * - instances with memories
     - 104499
     - 115546
     - 125517

Every tap count is about twice the planned 50,000 instances. The RLS engine
alone has over 53,000 cells at every tap count, against about a quarter of
the block in the plan, so the tap count cannot bring the block to its size.
Flat synthesis at TAPS 8 gives 109,747 cells with buffers and ties, and
14,419 um2 of standard cells.
