Region placement
================

The regions follow the data flow of the floorplan table. The west column
holds the control port and classifier in the north-west corner, with the
transmit input and the basis generator below them. The centre column holds
the bank logic and blender from the north edge down to below the bank, and
the kernel under them. The east column holds the scheduler strip beside its
pins, the receive band beside its pins and the RLS engine in the rest. Each
region is sized from the cell area of its units at a density 5% above the
design's own. Logic cells take the unit of the registers they feed, because
flat synthesis keeps only the register names.

The first attempt made the regions fences of the global placer. It refused
them on a netlist with placeholder units:

.. code-block:: text

   [INFO GPL-0015] Region area:                  1412.115 um^2
   [INFO GPL-0017] Fixed instances area:         1127.413 um^2
   [INFO GPL-0019] Utilization:                   320.985 %
   [ERROR GPL-0301] Utilization 320.985 % exceeds 100%.

The region held 847 um2 of cells in 1412 um2 of rows and only 5 um2 of tap
cells, so the placer's own count of the fixed area is at fault. Inclusive
and exclusive regions gave the same figure.

The regions now seed the placement instead. Each unit starts in its region
and the placer spreads it from there without a fence. Seeds spread over the
whole region started the placer at an overflow of 0.336, below its first
timing-driven step, and the buffering pass of that step was stopped after
ten minutes on the full design (HPWL 9.76e9 at iteration 1). Seeds in the
middle quarter of each region start it near full overflow, and the first
timing-driven step came at iteration 160 (overflow 0.634, HPWL 6.77e8).

The RLS engine needs more than the east column on the present netlist. Its
region continues west under the bank, and the kernel keeps the rest of the
centre.
