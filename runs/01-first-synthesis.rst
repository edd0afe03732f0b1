01: first synthesis of the partition
====================================

The partition was synthesized alone at SS with LVT, RVT and SLVT cells, with
``scan_en`` and ``test_mode`` held at 0, for each legal ``TAPS``, with the
LMS gradient at 12 bits a side as the first specification had it.

====  ========  ==========  ===============  =====  =============
TAPS  cells     registers   area (um2)       SLVT   slack (est.)
====  ========  ==========  ===============  =====  =============
1     16,466    2,137       2,338            24%    +1 ps
2     30,690    3,897       4,408            15%    +2 ps
3     44,994    5,601       6,352            20%    +5 ps
====  ========  ==========  ===============  =====  =============

Two taps came nearest the estimate of 27,000 cells, but the partition then
needs (4,408 + 250 of scan swap) + 702 of SRAM at 52%, about 10,350 um2. The
strip of 480 x 96 um leaves each partition about 98 x 81 um, 8,000 um2. The
32 update products of 12 x 12 bits were a third of the area. We narrowed the
gradient to 8 bits a side (error clamped to 127, regressor shifted by 4),
which run 02 measured.

The top's own units were counted at the same time: about 17,000 cells and
5,270 registers, 1.63 times the partition's registers at two taps. That is
outside the 0.60 to 0.74 that equal scan chains need; see run 03.
