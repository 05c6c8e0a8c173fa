====================================================================
r01 : first synthesis and floorplan of the RTL
====================================================================

The first synthesis of the RTL gave 34,363 cells and 7,785.6 um2 of Liberty
area, the five SRAMs included (3,095.9 um2). Of the cells 14% were SLVT and
6,133 were flops. The floorplan stage sized the core to 147.852 x 98.550 um
at 53.94% and the flow stopped in the power grid stage::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_69_3_Right_558/VSS at location (56.376um, 21.060um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

Cause
=====

The macro row then spread its spare width over the gaps beside the kernel
table, which came out 8.9 um wide. After the 2 um row halos the rows in those
gaps were 4.9 um wide, less than the 5.4 um pitch of the M5 straps, and the
rows at x = 51.6 to 56.4 um fell between two straps. Their M1 and M2 rails
and end caps had no path to the grid.

Fix
===

The kernel table now stands exactly 10 um from each buffer pair, so that the
rows in each gap are 6 um wide and always hold a pair of M5 straps. The rest
of the core width goes to the east end, which holds the ring and its pins.

The following table shows the macro row before and after the fix.

=======================  ===========  ===========
item                     before       after
=======================  ===========  ===========
gap beside kernel table  8.9 um       10.0 um
rows in each gap         4.9 um       6.0 um
east end of the row      18.5 um      16.3 um
power grid stage         PSM-0069     passes
=======================  ===========  ===========
