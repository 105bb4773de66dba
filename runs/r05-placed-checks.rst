Supply pins of the scan port buffers
====================================

The new placed-design check (``make check-placed``) failed on the placed
stripe with 32 supply pins on no net, and on the placed top with 64.
``check_power_grid`` passed, because those pins were on no net at all.

The pins belong to the scan-in and scan-out port buffers, which the chain
stitch creates after global placement, long after the grid's
``global_connect``. The stitch script now ends with ``global_connect``; a
copy of the placed stripe with that one command added passes every part of
the check.

The check was also seen to fail on an SDC naming a missing port, a flop with
its clock pin cut, a macro moved outside the core, two overlapping macros, a
macro's VDD pin disconnected and an unplaced cell.
