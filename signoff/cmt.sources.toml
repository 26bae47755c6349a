# ==============================================================================
#  cmt.sources.toml                parent feed points on the M9 straps
# ==============================================================================

# Written by flow/power_sources.py from the final DEF; do not edit by hand.
# Each point is a crossing of a parent supply strap with a block M9 strap
# of the same net (doc/integration.rst, section 5).

[power]
sources.VDD = [
  ["M9", 5.340, 10.000],
  ["M9", 5.340, 30.000],
  ["M9", 5.340, 50.000],
  ["M9", 5.340, 70.000],
  ["M9", 5.340, 90.000],
  ["M9", 5.340, 110.000],
  ["M9", 5.340, 130.000],
  ["M9", 9.340, 10.000],
  ["M9", 9.340, 30.000],
  ["M9", 9.340, 50.000],
  ["M9", 9.340, 70.000],
  ["M9", 9.340, 90.000],
  ["M9", 9.340, 110.000],
  ["M9", 9.340, 130.000],
  ["M9", 17.785, 10.000],
  ["M9", 17.785, 30.000],
  ["M9", 17.785, 50.000],
  ["M9", 17.785, 70.000],
  ["M9", 17.785, 90.000],
  ["M9", 17.785, 110.000],
  ["M9", 17.785, 130.000],
  ["M9", 21.785, 10.000],
  ["M9", 21.785, 30.000],
  ["M9", 21.785, 50.000],
  ["M9", 21.785, 70.000],
  ["M9", 21.785, 90.000],
  ["M9", 21.785, 110.000],
  ["M9", 21.785, 130.000],
  ["M9", 27.750, 10.000],
  ["M9", 27.750, 30.000],
  ["M9", 27.750, 50.000],
  ["M9", 27.750, 70.000],
  ["M9", 27.750, 90.000],
  ["M9", 27.750, 110.000],
  ["M9", 27.750, 130.000],
  ["M9", 31.750, 10.000],
  ["M9", 31.750, 30.000],
  ["M9", 31.750, 50.000],
  ["M9", 31.750, 70.000],
  ["M9", 31.750, 90.000],
  ["M9", 31.750, 110.000],
  ["M9", 31.750, 130.000],
  ["M9", 41.610, 10.000],
  ["M9", 41.610, 30.000],
  ["M9", 41.610, 50.000],
  ["M9", 41.610, 70.000],
  ["M9", 41.610, 90.000],
  ["M9", 41.610, 110.000],
  ["M9", 41.610, 130.000],
  ["M9", 49.258, 10.000],
  ["M9", 49.258, 30.000],
  ["M9", 49.258, 50.000],
  ["M9", 49.258, 70.000],
  ["M9", 49.258, 90.000],
  ["M9", 49.258, 110.000],
  ["M9", 49.258, 130.000],
  ["M9", 59.170, 10.000],
  ["M9", 59.170, 30.000],
  ["M9", 59.170, 50.000],
  ["M9", 59.170, 70.000],
  ["M9", 59.170, 90.000],
  ["M9", 59.170, 110.000],
  ["M9", 59.170, 130.000],
  ["M9", 71.083, 10.000],
  ["M9", 71.083, 30.000],
  ["M9", 71.083, 50.000],
  ["M9", 71.083, 70.000],
  ["M9", 71.083, 90.000],
  ["M9", 71.083, 110.000],
  ["M9", 71.083, 130.000],
  ["M9", 75.083, 10.000],
  ["M9", 75.083, 30.000],
  ["M9", 75.083, 50.000],
  ["M9", 75.083, 70.000],
  ["M9", 75.083, 90.000],
  ["M9", 75.083, 110.000],
  ["M9", 75.083, 130.000],
  ["M9", 80.596, 10.000],
  ["M9", 80.596, 30.000],
  ["M9", 80.596, 50.000],
  ["M9", 80.596, 70.000],
  ["M9", 80.596, 90.000],
  ["M9", 80.596, 110.000],
  ["M9", 80.596, 130.000],
  ["M9", 94.908, 10.000],
  ["M9", 94.908, 30.000],
  ["M9", 94.908, 50.000],
  ["M9", 94.908, 70.000],
  ["M9", 94.908, 90.000],
  ["M9", 94.908, 110.000],
  ["M9", 94.908, 130.000],
  ["M9", 107.038, 10.000],
  ["M9", 107.038, 30.000],
  ["M9", 107.038, 50.000],
  ["M9", 107.038, 70.000],
  ["M9", 107.038, 90.000],
  ["M9", 107.038, 110.000],
  ["M9", 107.038, 130.000],
  ["M9", 116.951, 10.000],
  ["M9", 116.951, 30.000],
  ["M9", 116.951, 50.000],
  ["M9", 116.951, 70.000],
  ["M9", 116.951, 90.000],
  ["M9", 116.951, 110.000],
  ["M9", 116.951, 130.000],
  ["M9", 128.863, 10.000],
  ["M9", 128.863, 30.000],
  ["M9", 128.863, 50.000],
  ["M9", 128.863, 70.000],
  ["M9", 128.863, 90.000],
  ["M9", 128.863, 110.000],
  ["M9", 128.863, 130.000],
  ["M9", 132.863, 10.000],
  ["M9", 132.863, 30.000],
  ["M9", 132.863, 50.000],
  ["M9", 132.863, 70.000],
  ["M9", 132.863, 90.000],
  ["M9", 132.863, 110.000],
  ["M9", 132.863, 130.000],
  ["M9", 138.376, 10.000],
  ["M9", 138.376, 30.000],
  ["M9", 138.376, 50.000],
  ["M9", 138.376, 70.000],
  ["M9", 138.376, 90.000],
  ["M9", 138.376, 110.000],
  ["M9", 138.376, 130.000],
  ["M9", 152.688, 10.000],
  ["M9", 152.688, 30.000],
  ["M9", 152.688, 50.000],
  ["M9", 152.688, 70.000],
  ["M9", 152.688, 90.000],
  ["M9", 152.688, 110.000],
  ["M9", 152.688, 130.000],
  ["M9", 160.336, 10.000],
  ["M9", 160.336, 30.000],
  ["M9", 160.336, 50.000],
  ["M9", 160.336, 70.000],
  ["M9", 160.336, 90.000],
  ["M9", 160.336, 110.000],
  ["M9", 160.336, 130.000],
  ["M9", 170.249, 10.000],
  ["M9", 170.249, 30.000],
  ["M9", 170.249, 50.000],
  ["M9", 170.249, 70.000],
  ["M9", 170.249, 90.000],
  ["M9", 170.249, 110.000],
  ["M9", 170.249, 130.000],
  ["M9", 182.161, 10.000],
  ["M9", 182.161, 30.000],
  ["M9", 182.161, 50.000],
  ["M9", 182.161, 70.000],
  ["M9", 182.161, 90.000],
  ["M9", 182.161, 110.000],
  ["M9", 182.161, 130.000],
  ["M9", 186.161, 10.000],
  ["M9", 186.161, 30.000],
  ["M9", 186.161, 50.000],
  ["M9", 186.161, 70.000],
  ["M9", 186.161, 90.000],
  ["M9", 186.161, 110.000],
  ["M9", 186.161, 130.000],
  ["M9", 193.281, 10.000],
  ["M9", 193.281, 30.000],
  ["M9", 193.281, 50.000],
  ["M9", 193.281, 70.000],
  ["M9", 193.281, 90.000],
  ["M9", 193.281, 110.000],
  ["M9", 193.281, 130.000],
]
sources.VSS = [
  ["M9", 3.340, 20.000],
  ["M9", 3.340, 40.000],
  ["M9", 3.340, 60.000],
  ["M9", 3.340, 80.000],
  ["M9", 3.340, 100.000],
  ["M9", 3.340, 120.000],
  ["M9", 7.340, 20.000],
  ["M9", 7.340, 40.000],
  ["M9", 7.340, 60.000],
  ["M9", 7.340, 80.000],
  ["M9", 7.340, 100.000],
  ["M9", 7.340, 120.000],
  ["M9", 15.785, 20.000],
  ["M9", 15.785, 40.000],
  ["M9", 15.785, 60.000],
  ["M9", 15.785, 80.000],
  ["M9", 15.785, 100.000],
  ["M9", 15.785, 120.000],
  ["M9", 19.785, 20.000],
  ["M9", 19.785, 40.000],
  ["M9", 19.785, 60.000],
  ["M9", 19.785, 80.000],
  ["M9", 19.785, 100.000],
  ["M9", 19.785, 120.000],
  ["M9", 25.750, 20.000],
  ["M9", 25.750, 40.000],
  ["M9", 25.750, 60.000],
  ["M9", 25.750, 80.000],
  ["M9", 25.750, 100.000],
  ["M9", 25.750, 120.000],
  ["M9", 29.750, 20.000],
  ["M9", 29.750, 40.000],
  ["M9", 29.750, 60.000],
  ["M9", 29.750, 80.000],
  ["M9", 29.750, 100.000],
  ["M9", 29.750, 120.000],
  ["M9", 37.210, 20.000],
  ["M9", 37.210, 40.000],
  ["M9", 37.210, 60.000],
  ["M9", 37.210, 80.000],
  ["M9", 37.210, 100.000],
  ["M9", 37.210, 120.000],
  ["M9", 45.434, 20.000],
  ["M9", 45.434, 40.000],
  ["M9", 45.434, 60.000],
  ["M9", 45.434, 80.000],
  ["M9", 45.434, 100.000],
  ["M9", 45.434, 120.000],
  ["M9", 53.658, 20.000],
  ["M9", 53.658, 40.000],
  ["M9", 53.658, 60.000],
  ["M9", 53.658, 80.000],
  ["M9", 53.658, 100.000],
  ["M9", 53.658, 120.000],
  ["M9", 63.571, 20.000],
  ["M9", 63.571, 40.000],
  ["M9", 63.571, 60.000],
  ["M9", 63.571, 80.000],
  ["M9", 63.571, 100.000],
  ["M9", 63.571, 120.000],
  ["M9", 69.083, 20.000],
  ["M9", 69.083, 40.000],
  ["M9", 69.083, 60.000],
  ["M9", 69.083, 80.000],
  ["M9", 69.083, 100.000],
  ["M9", 69.083, 120.000],
  ["M9", 73.083, 20.000],
  ["M9", 73.083, 40.000],
  ["M9", 73.083, 60.000],
  ["M9", 73.083, 80.000],
  ["M9", 73.083, 100.000],
  ["M9", 73.083, 120.000],
  ["M9", 84.996, 20.000],
  ["M9", 84.996, 40.000],
  ["M9", 84.996, 60.000],
  ["M9", 84.996, 80.000],
  ["M9", 84.996, 100.000],
  ["M9", 84.996, 120.000],
  ["M9", 90.508, 20.000],
  ["M9", 90.508, 40.000],
  ["M9", 90.508, 60.000],
  ["M9", 90.508, 80.000],
  ["M9", 90.508, 100.000],
  ["M9", 90.508, 120.000],
  ["M9", 100.973, 20.000],
  ["M9", 100.973, 40.000],
  ["M9", 100.973, 60.000],
  ["M9", 100.973, 80.000],
  ["M9", 100.973, 100.000],
  ["M9", 100.973, 120.000],
  ["M9", 111.438, 20.000],
  ["M9", 111.438, 40.000],
  ["M9", 111.438, 60.000],
  ["M9", 111.438, 80.000],
  ["M9", 111.438, 100.000],
  ["M9", 111.438, 120.000],
  ["M9", 121.351, 20.000],
  ["M9", 121.351, 40.000],
  ["M9", 121.351, 60.000],
  ["M9", 121.351, 80.000],
  ["M9", 121.351, 100.000],
  ["M9", 121.351, 120.000],
  ["M9", 126.863, 20.000],
  ["M9", 126.863, 40.000],
  ["M9", 126.863, 60.000],
  ["M9", 126.863, 80.000],
  ["M9", 126.863, 100.000],
  ["M9", 126.863, 120.000],
  ["M9", 130.863, 20.000],
  ["M9", 130.863, 40.000],
  ["M9", 130.863, 60.000],
  ["M9", 130.863, 80.000],
  ["M9", 130.863, 100.000],
  ["M9", 130.863, 120.000],
  ["M9", 142.776, 20.000],
  ["M9", 142.776, 40.000],
  ["M9", 142.776, 60.000],
  ["M9", 142.776, 80.000],
  ["M9", 142.776, 100.000],
  ["M9", 142.776, 120.000],
  ["M9", 148.288, 20.000],
  ["M9", 148.288, 40.000],
  ["M9", 148.288, 60.000],
  ["M9", 148.288, 80.000],
  ["M9", 148.288, 100.000],
  ["M9", 148.288, 120.000],
  ["M9", 156.512, 20.000],
  ["M9", 156.512, 40.000],
  ["M9", 156.512, 60.000],
  ["M9", 156.512, 80.000],
  ["M9", 156.512, 100.000],
  ["M9", 156.512, 120.000],
  ["M9", 164.736, 20.000],
  ["M9", 164.736, 40.000],
  ["M9", 164.736, 60.000],
  ["M9", 164.736, 80.000],
  ["M9", 164.736, 100.000],
  ["M9", 164.736, 120.000],
  ["M9", 174.649, 20.000],
  ["M9", 174.649, 40.000],
  ["M9", 174.649, 60.000],
  ["M9", 174.649, 80.000],
  ["M9", 174.649, 100.000],
  ["M9", 174.649, 120.000],
  ["M9", 180.161, 20.000],
  ["M9", 180.161, 40.000],
  ["M9", 180.161, 60.000],
  ["M9", 180.161, 80.000],
  ["M9", 180.161, 100.000],
  ["M9", 180.161, 120.000],
  ["M9", 184.161, 20.000],
  ["M9", 184.161, 40.000],
  ["M9", 184.161, 60.000],
  ["M9", 184.161, 80.000],
  ["M9", 184.161, 100.000],
  ["M9", 184.161, 120.000],
  ["M9", 197.681, 20.000],
  ["M9", 197.681, 40.000],
  ["M9", 197.681, 60.000],
  ["M9", 197.681, 80.000],
  ["M9", 197.681, 100.000],
  ["M9", 197.681, 120.000],
]
