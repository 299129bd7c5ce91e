Hand-off views and their read-back
==================================

The views were written by ``flow/views.tcl`` from the signed-off database
of commit ff2eaa7 (``6_final.odb``, ``6_final.spef`` and ``6_final.gds`` of
that build, read through links in a separate build folder and left
unchanged, as their SHA-256 sums before and after show). The SS and FF
sessions ran at the same time with one thread each and took 241 s and
231 s. ``scripts/views_manifest.py`` then wrote ``MANIFEST`` in 5 s.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Contents
   * - ``sic.gds``
     - 174,781,868
     - layout, SRAM macros as empty cells
   * - ``sic.lef``
     - 40,859
     - abstract, 246 signal pins and the two supplies
   * - ``sic_ss.lib``, ``sic_ff.lib``
     - 90,018 and 89,726
     - timing models, func mode
   * - ``sic_ss_insertion.txt``, ``sic_ff_insertion.txt``
     - 333 each
     - insertion delay per clock
   * - ``sic.v``
     - 13,776,949
     - netlist, 117,708 instances (6 of them macros)
   * - ``sic_physical.v``
     - 21,501,814
     - netlist with 188,571 more fill, decap and tap instances
   * - ``sic.spef``
     - 223,491,724
     - the one extraction, for both RC corners
   * - ``sic_func.sdc``, ``sic_shift.sdc``
     - 5,277 and 1,796
     - constraints per mode

The platform has one extraction rule set (``rcx_patterns.rules``, one
density model), so a single SPEF stands for the max and the min RC corner.
The manifest says so, and its script fails if the rule file holds a second
set.

Driving cell in the timing model
--------------------------------

The earlier views read the functional SDC and then applied ``set_drive 0``
to every input. That does not undo ``set_driving_cell``: the clock latency
that the timer reported was the same before and after it (289.90 and
402.42 ps for clk_core at SS), and the model kept the BUFx4 driver in its
arcs. The views now read the SDC with its ``set_driving_cell`` command left
out.

.. list-table::
   :header-rows: 1

   * - clk_core at SS, ps
     - min_clock_tree_path, rise
     - max_clock_tree_path, rise
   * - SDC driver, then ``set_drive 0`` (also the views in the signed-off build folder)
     - 305.16
     - 383.25
   * - no ``set_driving_cell``
     - 296.58
     - 373.31

Order of SPEF and SDC
---------------------

The SDC sets its port budgets against a register clock pin near the mean
clock arrival (``-reference_pin``), and picks that pin when it is read. The
earlier views read the SDC first, without wires, which picked another
reference pin for each of the four clocks (for clk_fab the lockup latch
``scan_lockup_1_1`` in place of ``u_regs.read_data[25]``). The timer's
paths to the ports hardly moved (the two clk_fab reference latencies differ
by 0.2 ps), but the models' clock-to-output arcs of the clk_fab outputs
(``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``) and of ``scan_out`` (on
clk_core) changed by 9.3 to 12.2 ps at SS and 5.2 to 6.1 ps at FF, in 70
table rows a corner. The arcs of the clk_d2 and clk_d4 ports and the
insertion figures did not change. The views now read
the SPEF first, so that the reference pins are picked with wires. Why the
model's arcs follow the reference pin was not found.

Insertion delay
---------------

The models carry ``min_clock_tree_path`` and ``max_clock_tree_path`` on the
two clock ports only. clk_d2 and clk_d4 are generated from clk_core inside
the block, so their insertion delay is given per clock in
``sic_ss_insertion.txt`` and ``sic_ff_insertion.txt`` (rising edge at
register and macro clock pins, derates applied, ideal port drivers):

.. code-block:: text

   clock       sinks early_min  late_max     (SS)
   clk_core     2378     281.7     392.0
   clk_d2         38     276.2     354.3
   clk_d4       8077     282.4     390.5
   clk_fab        94     295.1     355.3

The model's clk_core arcs equal clk_core's own sinks without the derates
(392.0 / 1.05 = 373.3 and 281.7 / 0.95 = 296.5 ps at SS, 266.5 / 1.05 =
253.8 ps at FF), and at FF they do not match clk_d4 (267.5 / 1.05 =
254.8 ps against 253.8 ps). A top that takes its clock latency from the
Liberty alone therefore sees neither the divided clocks nor the derates.
The tables give the late maximum, and the clock report gives the mean of
early and late, so the two are not directly comparable.

Read-back
---------

``scripts/views_readback.sh`` runs ``scripts/views_readback.tcl`` in two
fresh OpenROAD sessions at once: ``sic.v`` against the platform's SS
Liberty and ``sic_physical.v`` against FF. Each reads the technology LEF,
the three cell LEFs and the two macro LEFs, 15 cell and 2 macro Liberty
files, links the netlist, reads ``sic.lef``, ``sic_ss.lib`` and
``sic_ff.lib`` and compares their pins with the netlist ports, and reads
``sic.spef``. Both passed, in 118 s and 121 s (1.8 GB at most):

.. code-block:: text

   netlist: 117708 instance statements, 117708 instances linked, 117975 nets, 246 ports
   netlist: 0 physical-only instances
   views: LEF cell sic has 246 signal pins
   views: sic_ss cell sic has 246 signal pins
   views: sic_ff cell sic has 246 signal pins
   parasitics: 117970 nets in the SPEF, 117975 driven nets in the netlist, 117970 of them annotated
   parasitics: 670 unannotated and 0 partially unannotated drivers, 0 of them with loads
   parasitics: unannotated drivers of no load by kind: port 5 {dummy load, unconnected} 665
   views read-back: PASS

The physical netlist gave the same figures with 306,279 instances, 188,571
of them fill, decap and tap cells. Every net is annotated but those of the
five unread input ports (``ahb_htrans[0]``, ``sched_data[3:0]``), which the
SPEF leaves out. The other 665 unannotated drivers are the outputs of the tree
builder's dummy loads, which have no net. The logical session gave no
warning. The physical one gave 22 ORD-2011 warnings, one per fill, decap
and tap master without Liberty, which the read-back checks against the
flow's list of physical-only cells.

Bad inputs
----------

Each damaged copy held links to the good views and one changed file.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``sic.spef`` cut in the middle of a line at half its size
     - ``[ERROR STA-1670] ... sic.spef line 3950503, syntax error``, both sessions stopped, FAIL
   * - ``sic.spef`` cut after the ``*END`` of net 60,897 of 117,970
     - ``FAIL: 57073 nets with loads lack parasitics``, FAIL
   * - one BUFx2_ASAP7_75t_R in ``sic.v`` renamed to BUFx2_ASAP7_75t_Q
     - ``[WARNING STA-0198] ... module BUFx2_ASAP7_75t_Q not found``, then ``[ERROR ORD-2013] instance _109558_ LEF master BUFx2_ASAP7_75t_Q not found``, FAIL
   * - ``sic_ff_insertion.txt`` missing (manifest)
     - ``missing or empty view``, no manifest written
   * - ``max_clock_tree_path`` renamed in ``sic_ss.lib`` (manifest)
     - ``pin clk_core lacks a min or max clock tree path``
   * - a rule file with two density models (manifest)
     - ``holds more than one extraction rule set``

Not checked
-----------

The read-back does not time the block, so the models are not compared with
flat timing of the netlist and SPEF. The GDS is listed with its size and
checksum only, and the abstract LEF is not compared with it. Liberty is
written for func mode only. Both SDCs source ``/opt/signoff/sdc.tcl`` for
the mean clock arrival that the port budgets use, so they cannot be read
where that file is missing.

Constraints read back
---------------------

Since this record, ``make views`` writes the SDCs with ``write_sdc`` on the
final database (``flow/views_sdc.tcl``), every port budget with its
reference pin, and the read-back reads them: ``sic_func.sdc`` in the SS
session of ``sic.v`` and ``sic_shift.sdc`` in the FF session of
``sic_physical.v``, after the SPEF, and fails on any warning. On the trunk
ECO database (``make views BUILD=build/vt`` with links to its
``6_final.odb``, ``6_final.spef`` and ``6_final.gds``, then
``scripts/views_readback.sh``) both sessions passed in 193 s and 173 s.
func mode defined the four clocks with 482 port delays from reference pins,
and timed setup +9.7 ps and hold +30.7 ps at SS; shift mode defined
clk_core with 486, and timed hold +12.0 ps at FF. These are the figures of
sign-off on that database. With one reference pin renamed in a copy of
``sic_func.sdc``, the read-back failed (STA-0130, pin not found).
