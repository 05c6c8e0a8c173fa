====================================================================
r06 : clock tree probe on the placed design
====================================================================

The clock tree is not a stage of this flow yet. To see whether the placed
slack of r04 survives it, the r04 database was given a stock tree in a
scratch session (clock_tree_synthesis with BUFx4, BUFx8 and BUFx12 LVT
buffers, BUFx12 at the root, sink clustering, clock wires on M5), the SDC was
read again with the tree built, and hold was repaired once. Nothing of it
entered the flow.

The following table gives the figures before and after the tree.

===========================  ==============  ==============  ==============
figure                       r04, ideal      tree            tree and hold
===========================  ==============  ==============  ==============
WNS at SS                    +77.3 ps        +53.4 ps        +53.4 ps
TNS at SS                    0.0 ps          0.0 ps          0.0 ps
loop_beam0 at SS / FF        +105.2 / +444.2 +96.7 / +438.4  not read
loop_beam1 at SS / FF        +112.6 / +435.8 +96.4 / +426.5  not read
hold at FF                   -14.6 ps        -44.9 ps        +5.0 ps
hold buffers                 none            none            2,256
===========================  ==============  ==============  ==============

The tree builder put the five SRAMs and the 64 clock gates on one macro
tree ("Clock net "clk" for macros has 69 sinks") and the 3,586 other sinks
on a register tree. Flops came out up to 326 ps after the clock pin and the
clock gates at 144 ps. Hold then failed on 640 endpoints, worst at the SRAM
write data (u_back1.u_line_buffer.u_buffer_a.u_macro/wd_in[35], -44.9 ps),
and repair added 2,256 buffers, most of them in the buffer channels.

The clock tree stage should therefore take the SRAM clock pins off the tree
before it is built and hang them on the register tree after, as the
platform notes advise, so that the channels keep room for the hold buffers
that remain. The worst setup path stayed the FIR product of r03.
