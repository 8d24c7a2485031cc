Top: first placement
====================

Runs t1 and t2 placed ``sf_slice`` with a placeholder view of the bank (the
plan's 175 x 110 um, pins on the spine edge, one Liberty at every corner), so
their timing is an estimate.

Run t1 missed by 1,089 ps. The in-flight table had spread over the whole
247 um height of the west region, so its one-cycle search ran over long
wires. The west logic was then held in a 120 um band about the spine axis
during global placement, with the west pins within 60 um of the axis. That
gave -38 ps, all of it on ``scan_en`` to the banks in the flow's own mode,
where ``scan_en`` is left free. A zero budget for ``scan_en`` in that mode
closed it, and run t2 met with +93 ps in ``func`` and +160 ps in ``shift``.

The worst register-to-register path of run t2 is 23 cells deep, from the
table's completion capture to the response-slot counter of dispatch, through
a chain of six full adders in the slot-count update. It meets with +102 ps.

Not checked: the clock tree, hold with propagated clocks, routing, the M7
limit in a routed layout, and the bank's own views.
