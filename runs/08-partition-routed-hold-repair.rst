08: partition signed off after hold repair on the routed database
=================================================================

Record 07 left one item open at the partition: hold missed by 1.6 ps in
shift mode at FF, from ``ring_in_valid`` into the ring node. The flow now has
a stage after fill, ``12_eco``, that reads the routed database with its own
extraction, repairs hold in every mode at SS and FF with 8 ps of margin, and
reroutes only the nets whose cells were added, resized or moved.

The repair alone left the two worst endpoints short (the timer's hold repair
gave up on them, RSZ-0064), because the port buffer's net also carries the
capture-mode paths of the same flops, with about 40 ps of setup slack. The
stage therefore puts a delay cell right before each endpoint that is still
short and repairs setup once more around it::

    ECO before: worst setup 17.8 ps, worst hold -2.9 ps
    ECO delay cell hold_eco_1_1 before u_ring_node.transfer_pending$_SDFFE_PP0P_/D
    ECO delay cell hold_eco_1_2 before u_ring_node.u_link.taken$_SDFFE_PP0P_/D
    ECO after: worst setup 7.4 ps, worst hold 3.9 ps
    ROUTE 0 violations after the repair

A hold buffer (HB1xp67) as the delay cell cost 38 ps of setup at SS on the
capture path and left it at -4.6 ps; a BUFx2 with the setup repair left
+7.5 ps. Reading the parasitics once for each corner, rather than once for
all scenes, annotated only some of the mode and corner scenes and made hold
read 25 ps worse than sign-off, so the stage reads them once.

A whole sign-off run on the committed flow (``signoff run
signoff/meq_antenna.toml --record``)::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS meq_antenna: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

=======================  ============  ============
figure                   record 07     record 08
=======================  ============  ============
setup slack (SS)         +16.7 ps      +16.5 ps
hold slack (FF)          -1.6 ps       +8.4 ps
hold buffers             1.5%          2.2%
cell area                3,662 um2     3,688 um2
power (workload)         18.8 mW       18.8 mW
router, DRC violations   0, 0          0, 0
=======================  ============  ============

The run's figures are in runs/signoff.csv. The equivalence check is not a
full proof: 1,077 of 9,936 compare points rest on 20,000 random cycles, as
the report notes. The SRAMs' timing views are typical only, so paths through
them are estimates. The clock mux is still the synthesized OA222 with its
consensus term; the repair absorbed its effect on the ring ports, so no RTL
change was made for it.
