First placement of the top
==========================

``make place-top`` on the stripe's placed abstract (177.8 x 119.3 um), on
eight threads in about 3 minutes.

The die is 744.6 x 155.0 um: four stripes in R0 on a 187.776 um pitch with
10.008 um channels, and a 33.48 um spine band that holds the two table macros
turned to R270 at its centre. It is wider than the planned 640 um because the
stripe grew.

Two earlier runs fenced ingress, egress and the equivalence table as whole
units. The placer kept every other cell out of the fences, so the units' own
gates ended far from their registers and WNS fell to -789 ps and then
-2,223 ps. Only each stripe's top-side port registers are fenced now, in a
four-row strip under the stripe, and the units are placed by their nets.

=================  ================
figure             value
=================  ================
cells              16,492
scan flops         4,615
cell area          2,943.6 um2
utilization        80.06%
WNS / TNS          -28.9 / -105.5 ps
core clock group   +68.8 ps
hold               +37.8 ps
=================  ================

Every negative path ended at the AXI4-Lite ready and valid outputs and
``irq``, launched from the core-clocked port mask ``u_clocks.lite_edges[1]``
with 112 ps left before the 1,100 ps output budget. The mask now changes only
on a rising lite edge, or where the reset stops the divider, and the
functional constraints carry a multicycle path with that reason; it has not
been re-timed at the top yet.
