====================================================================
r27 : closing the 1,250 MHz grade at 800 ps, trials to routing
====================================================================

The grade was built from the 1.1 patched sources with its own SDC at
800 ps and a core fixed at that of release 1.0, in trial build folders of
the working checkout, on commits 3ff4e93 to 39facbe. Each trial was judged
at placement and at the clock tree from the flow's own reports (the
``figures`` line of each stage), and the routed trials by ``signoff run
signoff/kindula_ddc_1250.toml -D folder=NAME`` with the timing, power and
IR checks. Synthesis gave 34,424 cells (7,861.5 um2 with the macros,
53.95% of the fixed core), and every trial placed the same netlist.

Trials
======

The stages of each trial and their worst setup slack at SS are given below
in ps, as placed and at the tree with the flow's estimate, at global route
with its estimate, and at sign-off on the extracted layout.

=====  ==========  ===========  ===========  ============  ================================
trial  placed      tree         global rt.   sign-off      loops at SS, beam 0 / beam 1
=====  ==========  ===========  ===========  ============  ================================
A      -0.5        not run      not run      not run       +35.6 / +30.5 placed
B      +25.4       +12.1        not run      not run       +24.2 / +30.4 at the tree
C      +25.4       +18.3        +3.0         +20.0         +28.4 / +47.1 at the tree
D      +25.4       +18.3        +3.0         +20.6         +28.4 / +47.1 at the tree
=====  ==========  ===========  ===========  ============  ================================

Trial A ran the 1.0 settings at 800 ps, B freed the scan flops for sizing
and set larger setup margins, C added one clock leaf for each loop and a
setup margin for hold buffers on the grid of release 1.0, and D is C with
the strengthened grid.

Causes and fixes
================

- A: the worst placed path ran from ``u_front1.u_fir.window_q[0][25]``
  (an SDFHx1, 90 ps clock to QN into a fanout of 7, then a BUFx3 into 12)
  through the multiplier to ``product_q``, 745 ps of logic. The repairs
  may not size scan flops in the 1.0 settings, and their margin of 5 ps
  left nothing for later stages. Trial B freed the scan flops for sizing
  and set setup margins of 30, 20 and 10 ps at placement, tree and global
  route (grade/flow.env).
- B: at the tree both loops lost about 40 ps to the spread between leaves:
  ``u_front0.u_loop.bias_q[10]`` was clocked at 295.6 ps and
  ``bias_q[0]`` at 256.6 ps, on two of the four leaves that held the
  twelve bias registers. A hold buffer (HB4xp67, 88 ps) stood in front of
  a FIR tap's whole fanout and set the worst path at +12.1 ps. Trial C put
  each loop's bias registers on one leaf (8 and 5 registers moved) and kept
  hold buffers off paths within 10 ps of setup.
- C: global route had no overflow (M5 2.45%, M6 2.48%, M7 0.03% of their
  tracks used). Sign-off on the routed layout read setup +20.0 ps and hold
  +14.2 ps and failed three checks: IR drop on VSS 2.73% (19.1 mV at
  ``u_back0.u_line_buffer.u_buffer_a.u_macro``) with the grid of release
  1.0, the clock slew of ``u_ring_reset.stage1_q`` (74.5 ps at TT against
  60, the register stands by its pin on the south edge, 23 um from its
  leaf), and the crossing of chain 7, whose stitched end is
  ``u_ring.shift_q[112]`` in the grade rather than the ring reset
  synchronizer.
- D: with M7 straps at 5.4 um pitch and M6 straps 0.416 um wide, the drop
  fell to 1.73% on VDD and 2.32% on VSS. The clock slew of the ring reset
  register read 107.8 ps and hold +9.7 ps at FF, under the goal of 10 ps.

The fixes after trial D were a clock buffer of its own for the ring reset
register, a hold margin of 20 ps in the repair on the extracted layout,
and a crossing entry of the grade for chain 7. Trial E with them is run
r29.

Not done
========

The loops were not shortened in RTL and the multipliers got no register
inside. The trials closed without them, so the grade has no patch of its
own.
