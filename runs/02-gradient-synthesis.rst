02: partition with the 8-bit gradient
=====================================

Same settings as run 01, with the gradient clamped and narrowed and pilot
slots updating a delayed tap only where its regressor is a data slot.

====  ========  ==========  ===============  =====
TAPS  cells     registers   area (um2)       SLVT
====  ========  ==========  ===============  =====
1     12,691    1,793       1,814            11%
2     22,688    3,230       3,320            14%
3     33,041    4,601       4,816            15%
====  ========  ==========  ===============  =====

At two taps the update fell from 2,208 to 1,141 um2. The equalizer column is
now half of the area (32 products of 12 x 12 and 1,170 pipeline registers).
``TAPS`` stays 2. The synthesis report's own timing showed -84 ps on the
gradient clamp and products and -72 ps on the column products before any
buffering; placement (run 03) met them.
