20: release 1.2 measured again in the LMS tracking window
=========================================================

The sign-off's power check, and the IR check at that power, took the whole
workload run up to release 1.2. The run is 28,713 ns long, and its first
6,677.5 ns (``sustained_from_ns``) come before sustained traffic, so
``sym_valid`` is high on 38.2% of its cycles against 50% while the LMS
tracks. Since 1.2 gates the datapath by slot, the average over the whole
run understates the power that the IR limit is meant for (1.25 times the
LMS tracking peak).

The workload run now prints ``tracking_from_ns``, the time at which the top
takes the first pilot symbol of the first block after acquisition. The case
generator writes that block's stimulus line as a fourth length word of the
case. ``sustained_from_ns`` stays the first interval at the FEC link, about
twenty blocks before acquisition, while the error is still held at zero::

    FIGURE sustained_from_ns 6677.5
    FIGURE sustained_to_ns 28349.5
    FIGURE tracking_from_ns 8281.7

Both configurations take power and IR from ``tracking_from_ns`` to
``sustained_to_ns`` (``[power]`` ``from_ns`` and ``to_ns``).

The runs
--------

The 1.2 layouts were built again from commit 7635a43 in a clone whose build
folder began empty, and judged with the bench and configurations of commit
e18a7be, which differ from 1.2 only in the bench's new figure and the
window. The partition's whole sign-off run came first and the top's after
it, so that the top counted each partition with the power of the
partition's whole run in the window. The top's note::

    note: each meq_antenna counts with the 15.28 mW of its own run

Both runs ended SIGNOFF FAIL on the 1.2 logic goals and on the record check,
as expected: the goals were taken over the whole run, and runs/signoff.csv
holds the whole-run figures. Every other check passed, and the layouts read
the slacks of 1.2 (partition setup +16.6 ps, top +31.9 ps). The whole-run
figures come from ``signoff run --only power`` on the same layouts, with the
window taken out of a copy of each configuration (the top counting each
partition at its windowed 15.28 mW, so its own logic is the figure to
compare).

======================  ==============  ====================
figure                  whole run       tracking window
======================  ==============  ====================
partition power         12.753 mW       15.278 mW
partition memories      5.339 mW        5.988 mW
partition logic         7.414 mW        9.290 mW
partition IR, VDD/VSS   (not run)       0.198% / 0.211%
top power               75.27 mW        89.04 mW
                        (record 18)
top register files and  78.98 mW        81.30 mW
partitions
top own logic           6.393 mW        7.748 mW
top IR, VDD/VSS         0.82% / 0.88%   0.927% / 1.015%
                        (record 18)
======================  ==============  ====================

The whole-run figures equal record 18's, so the rebuilt layouts are those of
1.2. In the window a partition draws 20% more and its logic 25% more, and
the top's own logic 21% more. The top's IR drop rises from 0.88% to 1.02%
against its 1.6%, and the partition's stays near 0.2% against 0.8%.

Split by class (``checks/power_breakdown.py`` on each run's folder), mW:

===============  =========  =========  =========  =========
class            partition  partition  top        top
                 whole      window     whole      window
===============  =========  =========  =========  =========
clock            1.306      1.480      1.572      1.678
sequential       3.214      3.959      2.179      2.547
combinational    2.894      3.851      2.643      3.523
leakage          0.293      0.292      0.575      0.574
===============  =========  =========  =========  =========

The datapath units take most of the rise: in the partition the column's
logic goes from 2.96 to 3.80 mW and the LMS from 2.34 to 3.00 mW, since
their gates open with each slot.

Goals of release 1.3
--------------------

Set in both configurations before the first 1.3 sign-off run, in place of
the goals of 1.2:

=========  ========================  ======================
level      ``power_mw``              ``power_mw - macro_power_mw``
=========  ========================  ======================
partition  at most 15.58 (+2%)       at most 9.66 (+4%)
top        at most 90.82 (+2%)       at most 8.05 (+4%)
=========  ========================  ======================

The 1.1 to 1.2 savings in the README were taken over the whole run and stay
labelled so.
