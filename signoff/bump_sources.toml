# Written by scripts/bump_sources.tcl from build/flow/3_pdn.odb (make bump-sources); refresh with make update-bump-sources
[power]
sources.VDD = [["M9", 48.052, 6.160], ["M9", 42.052, 6.160], ["M9", 36.052, 6.160], ["M9", 30.052, 6.160], ["M9", 144.052, 6.160], ["M9", 138.052, 6.160], ["M9", 132.052, 6.160], ["M9", 96.052, 60.160], ["M9", 96.052, 54.160], ["M9", 96.052, 48.160], ["M9", 96.052, 42.160], ["M9", 90.052, 60.160], ["M9", 90.052, 54.160], ["M9", 90.052, 48.160], ["M9", 90.052, 42.160], ["M9", 84.052, 60.160], ["M9", 84.052, 54.160], ["M9", 84.052, 48.160], ["M9", 84.052, 42.160], ["M9", 198.052, 60.160], ["M9", 198.052, 54.160], ["M9", 198.052, 48.160], ["M9", 198.052, 42.160], ["M9", 192.052, 60.160], ["M9", 192.052, 54.160], ["M9", 192.052, 48.160], ["M9", 192.052, 42.160], ["M9", 186.052, 60.160], ["M9", 186.052, 54.160], ["M9", 186.052, 48.160], ["M9", 186.052, 42.160], ["M9", 180.052, 60.160], ["M9", 180.052, 54.160], ["M9", 180.052, 48.160], ["M9", 180.052, 42.160], ["M9", 48.052, 108.160], ["M9", 48.052, 102.160], ["M9", 48.052, 96.160], ["M9", 42.052, 108.160], ["M9", 42.052, 102.160], ["M9", 42.052, 96.160], ["M9", 36.052, 108.160], ["M9", 36.052, 102.160], ["M9", 36.052, 96.160], ["M9", 30.052, 108.160], ["M9", 30.052, 102.160], ["M9", 30.052, 96.160], ["M9", 144.052, 108.160], ["M9", 144.052, 102.160], ["M9", 144.052, 96.160], ["M9", 138.052, 108.160], ["M9", 138.052, 102.160], ["M9", 138.052, 96.160], ["M9", 132.052, 108.160], ["M9", 132.052, 102.160], ["M9", 132.052, 96.160], ["M9", 96.052, 150.160], ["M9", 96.052, 144.160], ["M9", 90.052, 150.160], ["M9", 90.052, 144.160], ["M9", 84.052, 150.160], ["M9", 84.052, 144.160], ["M9", 198.052, 150.160], ["M9", 198.052, 144.160], ["M9", 192.052, 150.160], ["M9", 192.052, 144.160], ["M9", 186.052, 150.160], ["M9", 186.052, 144.160], ["M9", 180.052, 150.160], ["M9", 180.052, 144.160]]
sources.VSS = [["M9", 93.052, 9.160], ["M9", 93.052, 3.160], ["M9", 87.052, 9.160], ["M9", 87.052, 3.160], ["M9", 81.052, 9.160], ["M9", 81.052, 3.160], ["M9", 195.052, 9.160], ["M9", 195.052, 3.160], ["M9", 189.052, 9.160], ["M9", 189.052, 3.160], ["M9", 183.052, 9.160], ["M9", 183.052, 3.160], ["M9", 45.052, 57.160], ["M9", 45.052, 51.160], ["M9", 45.052, 45.160], ["M9", 39.052, 57.160], ["M9", 39.052, 51.160], ["M9", 39.052, 45.160], ["M9", 33.052, 57.160], ["M9", 33.052, 51.160], ["M9", 33.052, 45.160], ["M9", 147.052, 57.160], ["M9", 147.052, 51.160], ["M9", 147.052, 45.160], ["M9", 141.052, 57.160], ["M9", 141.052, 51.160], ["M9", 141.052, 45.160], ["M9", 135.052, 57.160], ["M9", 135.052, 51.160], ["M9", 135.052, 45.160], ["M9", 129.052, 57.160], ["M9", 129.052, 51.160], ["M9", 129.052, 45.160], ["M9", 93.052, 111.160], ["M9", 93.052, 105.160], ["M9", 93.052, 99.160], ["M9", 93.052, 93.160], ["M9", 87.052, 111.160], ["M9", 87.052, 105.160], ["M9", 87.052, 99.160], ["M9", 87.052, 93.160], ["M9", 81.052, 111.160], ["M9", 81.052, 105.160], ["M9", 81.052, 99.160], ["M9", 81.052, 93.160], ["M9", 195.052, 111.160], ["M9", 195.052, 105.160], ["M9", 195.052, 99.160], ["M9", 195.052, 93.160], ["M9", 189.052, 111.160], ["M9", 189.052, 105.160], ["M9", 189.052, 99.160], ["M9", 189.052, 93.160], ["M9", 183.052, 111.160], ["M9", 183.052, 105.160], ["M9", 183.052, 99.160], ["M9", 183.052, 93.160], ["M9", 45.052, 147.160], ["M9", 39.052, 147.160], ["M9", 33.052, 147.160], ["M9", 147.052, 147.160], ["M9", 141.052, 147.160], ["M9", 135.052, 147.160], ["M9", 129.052, 147.160]]
