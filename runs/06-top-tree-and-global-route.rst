06: the top's clock tree and global route
=========================================

The top was taken through its clock trees, timing and hold repair at SS
and FF in every mode, and global routing, with the partition's routed
views (one Liberty per corner). It did not converge, and no detailed
route was started.

==========================  ===============  ===============
figure                      after the tree   global route
==========================  ===============  ===============
setup, func, SS             +0.1 ps          -223.4 ps
setup, capture, SS          +2.9 ps          -121.6 ps
hold, shift, FF             -109.8 ps        -192.7 ps
hold TNS                    -7.6 ns          -11.6 ns
hold buffers / cell area    6.7%             14.0%
core skew at the top, SS    54.7 ps          127.4 ps
core skew flat, SS          125.3 ps         250.8 ps
global route overflow       -                788
cells                       28,685           30,133
==========================  ===============  ===============

From the report of the global router::

    GATE overflow 788, worst setup slack -223.4 ps, hold buffers 14.0% of
    cell area, SLVT 11.0% of cells
    violation type: Vertical congestion ... capacity:25 usage:26
    bbox = (109.4400, 12.5400) - (110.0100, 13.1100)

Diagnosis. The overflow sits at the mouths of the channels between the
partitions and along the corridor. The top's cells (4,170 um2 after the
tree) do not fit the centre column, whose free area beside the four
register files is about 4,500 um2, so the placer spreads them into the
corridor and the channels, which are meant for the partitions' traffic.
The shift-mode hold misses come from the short scan stitches between the
top's flops at FF, and their repair is what pushes the hold buffers past 8%.

Not yet done: reducing the top's area (its registers, chiefly the five
copies of the pilot set), a wider centre column, which needs narrower
partitions, or moving part of the top's logic into the corridor on
purpose with fences. Each changes the plan and needs the same review.
