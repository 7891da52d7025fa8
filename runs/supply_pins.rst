Supply pins of repair cells
===========================

The floorplan check found the buffers and tie cells of the placement stages
off the supply nets of the delivery partition::

    FAIL supply_pins: 4472 supply pins off their supply net

The power grid stage runs ``global_connect`` once, before placement. Port
buffering, repair and tie-cell repair add cells after it, and their VDD and
VSS pins stayed unconnected, which sign-off's grid check would fail after
routing.

Detailed placement now runs ``global_connect`` after legalization, with the
rules that the power grid stage stored in the database. The next run of the
delivery partition passed the check.

=====================  ============  ============
Check                  Before        After
=====================  ============  ============
``supply_pins``        4,472 off     0 off
=====================  ============  ============
