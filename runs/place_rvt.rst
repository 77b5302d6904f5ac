Placement with RVT repair buffers
---------------------------------

The first placement of the full design (WINDOW_DEPTH 64) ended at -175.6 ps with a TNS of -28,868 ps, although global placement had been at -45 ps.
The worst paths ran into the write data of the map data macros, for example ``g_way[3].g_slice[0]`` pin ``wd_in[62]``, through chains of ``load_slew`` buffers that repair had added.
Those buffers were RVT (BUFx3, BUFx5 and BUFx6f), at 45 to 67 ps a stage at the slow corner.
Timing-driven placement had also swapped about 47,000 cells to RVT.

The fix had two parts:

- RVT cells are barred from every repair, and SLVT flops and clock gates too, so flops stay LVT.
- ``repair_timing -setup`` follows ``repair_design`` in the detailed placement stage.

=============================  =========  ===========
Figure                         place-1    place-2
=============================  =========  ===========
WNS, slow corner (ps)          -175.6     +52.7
TNS (ps)                       -28,868    0
SLVT share of instances        n/a        1.5%
=============================  =========  ===========

Place-2 was run at WINDOW_DEPTH 80. It holds 65,110 standard cells besides 7,130 taps, against 44,796 after synthesis: repair added about 20,000 buffers, the scan enable tree among them. Utilization rose from 52% at the floorplan to 61%.
Six data nets were still over the 70 ps slew limit after placement, by 5 to 22 ps.
