[INFO GRT-0197] Via related to pin nodes: 549907
[INFO GRT-0198] Via related Steiner nodes: 9476
[INFO GRT-0199] Via filling finished.
[INFO GRT-0111] Final number of vias: 699153
[INFO GRT-0112] Final usage 3D: 2599619

[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
li1                  0             0            0.00%             0 /  0 /  0
met1            564614        165139           29.25%             0 /  0 /  0
met2            638853        167065           26.15%             0 /  0 /  0
met3            634766        117416           18.50%             0 /  0 /  0
met4            406091         52540           12.94%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total          2244324        502160           22.37%             0 /  0 /  0

[INFO GRT-0018] Total wirelength: 4926151 um
[INFO GRT-0014] Routed nets: 103088
[INFO GRT-0303] Global routing runtime = 00:01:39
