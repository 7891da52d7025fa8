Floorplan check on a bad database
=================================

The floorplan check was run on a copy of the slice's placed database in
which the flow map macro had been moved 5 um west and 3 um south and turned
to MX, and on a database path that does not exist. Both runs failed, with
exit code 1::

    FAIL orientation u_flow_map/u_macro: MX, planned R180
    FAIL flush u_flow_map/u_macro: 3.000 um from the north edge
    FAIL keep-out u_flow_map/u_macro: 895 cells within 1.0 um
    camas_slice: 3 check(s) failed

    FAIL input: build/camas_slice/missing.odb is missing
    camas_slice: 1 check(s) failed

The same check passed on the unmodified database. Pin edges, channels and
layers were not faulted in this way.
