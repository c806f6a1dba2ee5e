# Written by scripts/ir_map.py (make ir-maps) for run n2 (commit 891ba26): bump centres in um, current in mA that each bump
# feeds into its rail at 1.25 times each run's power with every SRAM at 3 mW
bump,net,x_um,y_um,x_from_centre_um,y_from_centre_um,feed_points,virus_ma,workload_ma
bump_-2_-2,VDD,38.994,1.815,-75.000,-75.000,4,10.91,9.40
bump_-1_-2,VSS,88.994,1.815,-25.000,-75.000,6,10.09,8.68
bump_0_-2,VDD,138.994,1.815,25.000,-75.000,3,8.36,7.20
bump_1_-2,VSS,188.994,1.815,75.000,-75.000,6,9.62,7.27
bump_-2_-1,VSS,38.994,51.815,-75.000,-25.000,9,22.94,19.77
bump_-1_-1,VDD,88.994,51.815,-25.000,-25.000,12,21.97,19.83
bump_0_-1,VSS,138.994,51.815,25.000,-25.000,12,24.68,21.79
bump_1_-1,VDD,188.994,51.815,75.000,-25.000,16,25.25,19.56
bump_-2_0,VDD,38.994,101.815,-75.000,25.000,12,27.51,24.06
bump_-1_0,VSS,88.994,101.815,-25.000,25.000,12,26.74,24.54
bump_0_0,VDD,138.994,101.815,25.000,25.000,9,25.22,22.35
bump_1_0,VSS,188.994,101.815,75.000,25.000,12,26.39,21.24
bump_-2_1,VSS,38.994,151.815,-75.000,75.000,3,12.62,10.88
bump_-1_1,VDD,88.994,151.815,-25.000,75.000,6,13.32,11.83
bump_0_1,VSS,138.994,151.815,25.000,75.000,4,12.98,11.39
bump_1_1,VDD,188.994,151.815,75.000,75.000,8,13.53,11.33
