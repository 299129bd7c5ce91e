First early sign-off of the constraints
=======================================

The constraints were first judged on a placed database of the netlist with
placeholder units, with ``signoff run signoff/sic.toml --early``. Taps,
the lock and ``constrained`` passed, and two groups failed:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 53 s
         fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at constraints/sic_func.sdc:100, set_false_path at constraints/sic_func.sdc:101
   FAIL  sdc          16 of 21 items passed, 54 s
         fail derate/func: fakeram7_64x256 -early -cell_check, fakeregfile_64x64 -early -cell_check: the derate helps, by 10%
         fail driver/func: clk_core, clk_fab, rst_n: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
         fail input_delay/shift: rst_n, scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS)

The two false paths covered the scan ports in the functional mode. Before
the chains are stitched, ``scan_in`` drives nothing and ``scan_out`` is tied
low, so they match no path. The scan ports now get half a core cycle against
clk_core in the functional mode instead, which needs no exception.

An early derate on a timing check shortens the hold requirement, so the 10%
for the typical-only memory views is kept on their cell delays both ways and
on their checks only as a late derate.

The limits give no driver for the clock ports and ``rst_n``, and no budget
for ``rst_n`` and ``scan_en`` in shift mode. Entries for them are added in
``signoff/sic.toml`` with the same driver and, in shift mode, the same
4 ns as every other port.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - exceptions
     - 2 of 3
     - 3 of 3
   * - sdc
     - 16 of 21
     - 21 of 21
   * - constrained
     - 19 of 19
     - 19 of 19
