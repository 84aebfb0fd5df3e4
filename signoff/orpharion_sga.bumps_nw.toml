# ------------------------------------------------------------------------------
# orpharion_sga.bumps_nw.toml    Supply feed points of the north-west outline
# ------------------------------------------------------------------------------
# Generated file: scripts/bump_sources.py on the floorplan DEF of the
# north-west outline (make floorplan OUTLINE=nw, build/nw/flow/def/2_floorplan.def),
# whose M9 straps the later stages keep. Regenerate it when the straps or the
# outline change.

[power]
# Each rail is fed from a bump map of 50 um pitch, VSS offset 25 um from VDD,
# on the M9 straps under each 16 um pad, at its middle and 4 um to each side.
# No bump lies over the notch, where the outline has no strap.
sources.VDD = [["M9", 32.320, 21.000], ["M9", 32.320, 25.000], ["M9", 32.320, 29.000], ["M9", 23.680, 21.000], ["M9", 23.680, 25.000], ["M9", 23.680, 29.000], ["M9", 75.520, 21.000], ["M9", 75.520, 25.000], ["M9", 75.520, 29.000], ["M9", 127.360, 21.000], ["M9", 127.360, 25.000], ["M9", 127.360, 29.000], ["M9", 118.720, 21.000], ["M9", 118.720, 25.000], ["M9", 118.720, 29.000], ["M9", 179.200, 21.000], ["M9", 179.200, 25.000], ["M9", 179.200, 29.000], ["M9", 170.560, 21.000], ["M9", 170.560, 25.000], ["M9", 170.560, 29.000], ["M9", 231.040, 21.000], ["M9", 231.040, 25.000], ["M9", 231.040, 29.000], ["M9", 222.400, 21.000], ["M9", 222.400, 25.000], ["M9", 222.400, 29.000], ["M9", 280.756, 21.000], ["M9", 280.756, 25.000], ["M9", 280.756, 29.000], ["M9", 282.880, 21.000], ["M9", 282.880, 25.000], ["M9", 282.880, 29.000], ["M9", 274.240, 21.000], ["M9", 274.240, 25.000], ["M9", 274.240, 29.000], ["M9", 32.320, 71.000], ["M9", 32.320, 75.000], ["M9", 32.320, 79.000], ["M9", 23.680, 71.000], ["M9", 23.680, 75.000], ["M9", 23.680, 79.000], ["M9", 75.520, 71.000], ["M9", 75.520, 75.000], ["M9", 75.520, 79.000], ["M9", 127.360, 71.000], ["M9", 127.360, 75.000], ["M9", 127.360, 79.000], ["M9", 118.720, 71.000], ["M9", 118.720, 75.000], ["M9", 118.720, 79.000], ["M9", 179.200, 71.000], ["M9", 179.200, 75.000], ["M9", 179.200, 79.000], ["M9", 170.560, 71.000], ["M9", 170.560, 75.000], ["M9", 170.560, 79.000], ["M9", 231.040, 71.000], ["M9", 231.040, 75.000], ["M9", 231.040, 79.000], ["M9", 222.400, 71.000], ["M9", 222.400, 75.000], ["M9", 222.400, 79.000], ["M9", 280.756, 71.000], ["M9", 280.756, 75.000], ["M9", 280.756, 79.000], ["M9", 282.880, 71.000], ["M9", 282.880, 75.000], ["M9", 282.880, 79.000], ["M9", 274.240, 71.000], ["M9", 274.240, 75.000], ["M9", 274.240, 79.000], ["M9", 127.360, 121.000], ["M9", 127.360, 125.000], ["M9", 127.360, 129.000], ["M9", 118.720, 121.000], ["M9", 118.720, 125.000], ["M9", 118.720, 129.000], ["M9", 179.200, 121.000], ["M9", 179.200, 125.000], ["M9", 179.200, 129.000], ["M9", 170.560, 121.000], ["M9", 170.560, 125.000], ["M9", 170.560, 129.000], ["M9", 231.040, 121.000], ["M9", 231.040, 125.000], ["M9", 231.040, 129.000], ["M9", 222.400, 121.000], ["M9", 222.400, 125.000], ["M9", 222.400, 129.000], ["M9", 282.880, 121.000], ["M9", 282.880, 125.000], ["M9", 282.880, 129.000], ["M9", 274.240, 121.000], ["M9", 274.240, 125.000], ["M9", 274.240, 129.000], ["M9", 127.360, 171.000], ["M9", 127.360, 175.000], ["M9", 127.360, 179.000], ["M9", 118.720, 171.000], ["M9", 118.720, 175.000], ["M9", 118.720, 179.000], ["M9", 179.200, 171.000], ["M9", 179.200, 175.000], ["M9", 179.200, 179.000], ["M9", 170.560, 171.000], ["M9", 170.560, 175.000], ["M9", 170.560, 179.000], ["M9", 231.040, 171.000], ["M9", 231.040, 175.000], ["M9", 231.040, 179.000], ["M9", 222.400, 171.000], ["M9", 222.400, 175.000], ["M9", 222.400, 179.000], ["M9", 282.880, 171.000], ["M9", 282.880, 175.000], ["M9", 282.880, 179.000], ["M9", 274.240, 171.000], ["M9", 274.240, 175.000], ["M9", 274.240, 179.000]]
sources.VSS = [["M9", 53.920, 21.000], ["M9", 53.920, 25.000], ["M9", 53.920, 29.000], ["M9", 45.280, 21.000], ["M9", 45.280, 25.000], ["M9", 45.280, 29.000], ["M9", 105.760, 21.000], ["M9", 105.760, 25.000], ["M9", 105.760, 29.000], ["M9", 97.120, 21.000], ["M9", 97.120, 25.000], ["M9", 97.120, 29.000], ["M9", 157.600, 21.000], ["M9", 157.600, 25.000], ["M9", 157.600, 29.000], ["M9", 148.960, 21.000], ["M9", 148.960, 25.000], ["M9", 148.960, 29.000], ["M9", 200.800, 21.000], ["M9", 200.800, 25.000], ["M9", 200.800, 29.000], ["M9", 192.160, 21.000], ["M9", 192.160, 25.000], ["M9", 192.160, 29.000], ["M9", 252.640, 21.000], ["M9", 252.640, 25.000], ["M9", 252.640, 29.000], ["M9", 244.000, 21.000], ["M9", 244.000, 25.000], ["M9", 244.000, 29.000], ["M9", 295.840, 21.000], ["M9", 295.840, 25.000], ["M9", 295.840, 29.000], ["M9", 53.920, 71.000], ["M9", 53.920, 75.000], ["M9", 53.920, 79.000], ["M9", 45.280, 71.000], ["M9", 45.280, 75.000], ["M9", 45.280, 79.000], ["M9", 105.760, 71.000], ["M9", 105.760, 75.000], ["M9", 105.760, 79.000], ["M9", 97.120, 71.000], ["M9", 97.120, 75.000], ["M9", 97.120, 79.000], ["M9", 157.600, 71.000], ["M9", 157.600, 75.000], ["M9", 157.600, 79.000], ["M9", 148.960, 71.000], ["M9", 148.960, 75.000], ["M9", 148.960, 79.000], ["M9", 200.800, 71.000], ["M9", 200.800, 75.000], ["M9", 200.800, 79.000], ["M9", 192.160, 71.000], ["M9", 192.160, 75.000], ["M9", 192.160, 79.000], ["M9", 252.640, 71.000], ["M9", 252.640, 75.000], ["M9", 252.640, 79.000], ["M9", 244.000, 71.000], ["M9", 244.000, 75.000], ["M9", 244.000, 79.000], ["M9", 295.840, 71.000], ["M9", 295.840, 75.000], ["M9", 295.840, 79.000], ["M9", 105.760, 121.000], ["M9", 105.760, 125.000], ["M9", 105.760, 129.000], ["M9", 157.600, 121.000], ["M9", 157.600, 125.000], ["M9", 157.600, 129.000], ["M9", 148.960, 121.000], ["M9", 148.960, 125.000], ["M9", 148.960, 129.000], ["M9", 200.800, 121.000], ["M9", 200.800, 125.000], ["M9", 200.800, 129.000], ["M9", 192.160, 121.000], ["M9", 192.160, 125.000], ["M9", 192.160, 129.000], ["M9", 252.640, 121.000], ["M9", 252.640, 125.000], ["M9", 252.640, 129.000], ["M9", 244.000, 121.000], ["M9", 244.000, 125.000], ["M9", 244.000, 129.000], ["M9", 295.840, 121.000], ["M9", 295.840, 125.000], ["M9", 295.840, 129.000], ["M9", 105.760, 171.000], ["M9", 105.760, 175.000], ["M9", 105.760, 179.000], ["M9", 157.600, 171.000], ["M9", 157.600, 175.000], ["M9", 157.600, 179.000], ["M9", 148.960, 171.000], ["M9", 148.960, 175.000], ["M9", 148.960, 179.000], ["M9", 200.800, 171.000], ["M9", 200.800, 175.000], ["M9", 200.800, 179.000], ["M9", 192.160, 171.000], ["M9", 192.160, 175.000], ["M9", 192.160, 179.000], ["M9", 252.640, 171.000], ["M9", 252.640, 175.000], ["M9", 252.640, 179.000], ["M9", 244.000, 171.000], ["M9", 244.000, 175.000], ["M9", 244.000, 179.000], ["M9", 295.840, 171.000], ["M9", 295.840, 175.000], ["M9", 295.840, 179.000]]
