====================================================================
r05 : fanout limit in the repair stage, rejected
====================================================================

The scan_en tree of r04 is a chain of eleven buffers. The repair stage of
r04 was run again on the same global placement with a flow-only limit of
24 loads per net (set_max_fanout 24 on the design) ahead of repair_design,
to see whether the resizer would then build a shallower tree::

    [INFO RSZ-0035] Found 162 fanout violations.
    [INFO RSZ-0038] Inserted 822 buffers in 162 nets.

The scan_en tree came out twelve stages deep (719 ps to the last SE pin),
no better than before, while the buffers on the functional nets cost 60 ps
of setup slack.

The following table compares the two repairs.

=========================  ===========  ===========
figure                     r04          r05
=========================  ===========  ===========
cells                      33,789       34,455
cell area                  5,163.7 um2  5,203.2 um2
WNS at SS                  +77.3 ps     +16.9 ps
TNS at SS                  0.0 ps       0.0 ps
scan_en stages             11           12
=========================  ===========  ===========

The limit was dropped and the flow stays as in r04.
