[INFO GRT-0009] rerouting 4438 nets.
[INFO GRT-0001] Minimum degree: 2
[INFO GRT-0002] Maximum degree: 94
[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_hub_pair_17

[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
li1                  0             0            0.00%             0 /  0 /  0
met1            141850         19780           13.94%            363 / 32 / 942
met2            119125         14980           12.58%             2 / 247 / 938
met3             90975          4117            4.53%            27 /  4 / 98
met4             80819          1755            2.17%             0 / 15 / 59
---------------------------------------------------------------------------------------
Total           432769         40632            9.39%            392 / 298 / 2037

[INFO GRT-0018] Total wirelength: 358441 um
[INFO GRT-0014] Routed nets: 4438
[WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
