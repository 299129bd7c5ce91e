Floorplan check on a damaged placement
======================================

``scripts/check_floorplan.tcl`` holds a placed database and the flow
settings to the floorplan and scan targets. To see it fail, a copy of a
placed database of the netlist with placeholder units was damaged in two
places: bank 0 was turned from MY to R0, and the ``tx_valid`` pin was moved
from the west edge to the south edge. The check failed on both, and on what
followed from the turned macro:

.. code-block:: text

   FAIL bank_orientation             west and east macro R0 R0 (pins face the channel)
   FAIL bank_channel                 channel -9.25 um (at least 24.0), bottoms level
   FAIL bank_place                   flush north, centre
   FAIL halo                         3403 cells within 2.0 um of a macro
   FAIL pin_keep_out                 5 of 6 macro pin edges under a soft blockage
   FAIL pin_sides                    246 pins checked, misplaced: {tx_valid (south 120.0,0.0)}
   floorplan check: FAIL

The same check passed on the database before the damage, with all 18 items
passing. Scan chains are stitched in a later stage, so the check counts
scan flip-flops but does not trace chains yet, and says so in its output.
