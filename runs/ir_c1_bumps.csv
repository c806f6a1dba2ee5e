bump,net,x_um,y_um,feed_points,virus_ma_at_1.25x,workload_ma_at_1.25x
bump_-2_-2,VDD,38.994,1.815,4,12.07,10.46
bump_-1_-2,VSS,88.994,1.815,6,11.01,9.42
bump_0_-2,VDD,138.994,1.815,3,8.88,7.46
bump_1_-2,VSS,188.994,1.815,6,11.68,9.42
bump_-2_-1,VSS,38.994,51.815,9,24.46,21.35
bump_-1_-1,VDD,88.994,51.815,12,23.70,21.15
bump_0_-1,VSS,138.994,51.815,12,25.33,21.88
bump_1_-1,VDD,188.994,51.815,16,27.83,22.38
bump_-2_0,VDD,38.994,101.815,12,30.09,26.31
bump_-1_0,VSS,88.994,101.815,12,29.93,26.96
bump_0_0,VDD,138.994,101.815,9,26.07,22.37
bump_1_0,VSS,188.994,101.815,12,27.49,22.10
bump_-2_1,VSS,38.994,151.815,3,14.25,12.10
bump_-1_1,VDD,88.994,151.815,6,15.20,13.15
bump_0_1,VSS,138.994,151.815,4,14.02,11.99
bump_1_1,VDD,188.994,151.815,8,14.32,11.93
