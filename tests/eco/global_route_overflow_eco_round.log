delta HPWL                    0 %

eco: round 1, 554 cells added, resized or moved, 0 removed, 1223 nets to route again
[WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
eco: round 1, 0 congested edges after the incremental global route
