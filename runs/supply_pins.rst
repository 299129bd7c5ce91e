Supply pins of late cells
=========================

The ``grid`` check of sign-off was run on the placed database of the netlist
with placeholder units:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 21 s
         fail pins: 14448 supply pins are on no net of their kind (global_connect ties cells that were added late): place11456/VDD, place11456/VSS, ...

The floorplan connects the supplies once, and every buffer that placement
and repair added later was left without ``VDD`` and ``VSS``. Each stage now
runs ``global_connect`` before it writes its database. The same database,
connected again, passed:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 40 s
