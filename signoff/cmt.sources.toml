# ==============================================================================
#  cmt.sources.toml                parent feed points on the M9 straps
# ==============================================================================

# Written by flow/power_sources.py from the final DEF; do not edit by hand.
# Each point is a crossing of a parent supply strap with a block M9 strap
# of the same net (doc/integration.rst, section 5).

[power]
sources.VDD = [
  ["M9", 3.490, 10.000],
  ["M9", 3.490, 30.000],
  ["M9", 3.490, 50.000],
  ["M9", 3.490, 70.000],
  ["M9", 3.490, 90.000],
  ["M9", 3.490, 110.000],
  ["M9", 3.490, 130.000],
  ["M9", 7.290, 10.000],
  ["M9", 7.290, 30.000],
  ["M9", 7.290, 50.000],
  ["M9", 7.290, 70.000],
  ["M9", 7.290, 90.000],
  ["M9", 7.290, 110.000],
  ["M9", 7.290, 130.000],
  ["M9", 15.345, 10.000],
  ["M9", 15.345, 30.000],
  ["M9", 15.345, 50.000],
  ["M9", 15.345, 70.000],
  ["M9", 15.345, 90.000],
  ["M9", 15.345, 110.000],
  ["M9", 15.345, 130.000],
  ["M9", 25.900, 10.000],
  ["M9", 25.900, 30.000],
  ["M9", 25.900, 50.000],
  ["M9", 25.900, 70.000],
  ["M9", 25.900, 90.000],
  ["M9", 25.900, 110.000],
  ["M9", 25.900, 130.000],
  ["M9", 29.700, 10.000],
  ["M9", 29.700, 30.000],
  ["M9", 29.700, 50.000],
  ["M9", 29.700, 70.000],
  ["M9", 29.700, 90.000],
  ["M9", 29.700, 110.000],
  ["M9", 29.700, 130.000],
  ["M9", 38.222, 10.000],
  ["M9", 38.222, 30.000],
  ["M9", 38.222, 50.000],
  ["M9", 38.222, 70.000],
  ["M9", 38.222, 90.000],
  ["M9", 38.222, 110.000],
  ["M9", 38.222, 130.000],
  ["M9", 48.246, 10.000],
  ["M9", 48.246, 30.000],
  ["M9", 48.246, 50.000],
  ["M9", 48.246, 70.000],
  ["M9", 48.246, 90.000],
  ["M9", 48.246, 110.000],
  ["M9", 48.246, 130.000],
  ["M9", 62.267, 10.000],
  ["M9", 62.267, 30.000],
  ["M9", 62.267, 50.000],
  ["M9", 62.267, 70.000],
  ["M9", 62.267, 90.000],
  ["M9", 62.267, 110.000],
  ["M9", 62.267, 130.000],
  ["M9", 76.287, 10.000],
  ["M9", 76.287, 30.000],
  ["M9", 76.287, 50.000],
  ["M9", 76.287, 70.000],
  ["M9", 76.287, 90.000],
  ["M9", 76.287, 110.000],
  ["M9", 76.287, 130.000],
  ["M9", 90.308, 10.000],
  ["M9", 90.308, 30.000],
  ["M9", 90.308, 50.000],
  ["M9", 90.308, 70.000],
  ["M9", 90.308, 90.000],
  ["M9", 90.308, 110.000],
  ["M9", 90.308, 130.000],
  ["M9", 107.238, 10.000],
  ["M9", 107.238, 30.000],
  ["M9", 107.238, 50.000],
  ["M9", 107.238, 70.000],
  ["M9", 107.238, 90.000],
  ["M9", 107.238, 110.000],
  ["M9", 107.238, 130.000],
  ["M9", 121.259, 10.000],
  ["M9", 121.259, 30.000],
  ["M9", 121.259, 50.000],
  ["M9", 121.259, 70.000],
  ["M9", 121.259, 90.000],
  ["M9", 121.259, 110.000],
  ["M9", 121.259, 130.000],
  ["M9", 135.279, 10.000],
  ["M9", 135.279, 30.000],
  ["M9", 135.279, 50.000],
  ["M9", 135.279, 70.000],
  ["M9", 135.279, 90.000],
  ["M9", 135.279, 110.000],
  ["M9", 135.279, 130.000],
  ["M9", 149.300, 10.000],
  ["M9", 149.300, 30.000],
  ["M9", 149.300, 50.000],
  ["M9", 149.300, 70.000],
  ["M9", 149.300, 90.000],
  ["M9", 149.300, 110.000],
  ["M9", 149.300, 130.000],
  ["M9", 159.324, 10.000],
  ["M9", 159.324, 30.000],
  ["M9", 159.324, 50.000],
  ["M9", 159.324, 70.000],
  ["M9", 159.324, 90.000],
  ["M9", 159.324, 110.000],
  ["M9", 159.324, 130.000],
  ["M9", 176.149, 10.000],
  ["M9", 176.149, 30.000],
  ["M9", 176.149, 50.000],
  ["M9", 176.149, 70.000],
  ["M9", 176.149, 90.000],
  ["M9", 176.149, 110.000],
  ["M9", 176.149, 130.000],
  ["M9", 192.975, 10.000],
  ["M9", 192.975, 30.000],
  ["M9", 192.975, 50.000],
  ["M9", 192.975, 70.000],
  ["M9", 192.975, 90.000],
  ["M9", 192.975, 110.000],
  ["M9", 192.975, 130.000],
]
sources.VSS = [
  ["M9", 5.316, 20.000],
  ["M9", 5.316, 40.000],
  ["M9", 5.316, 60.000],
  ["M9", 5.316, 80.000],
  ["M9", 5.316, 100.000],
  ["M9", 5.316, 120.000],
  ["M9", 9.476, 20.000],
  ["M9", 9.476, 40.000],
  ["M9", 9.476, 60.000],
  ["M9", 9.476, 80.000],
  ["M9", 9.476, 100.000],
  ["M9", 9.476, 120.000],
  ["M9", 19.745, 20.000],
  ["M9", 19.745, 40.000],
  ["M9", 19.745, 60.000],
  ["M9", 19.745, 80.000],
  ["M9", 19.745, 100.000],
  ["M9", 19.745, 120.000],
  ["M9", 27.716, 20.000],
  ["M9", 27.716, 40.000],
  ["M9", 27.716, 60.000],
  ["M9", 27.716, 80.000],
  ["M9", 27.716, 100.000],
  ["M9", 27.716, 120.000],
  ["M9", 31.876, 20.000],
  ["M9", 31.876, 40.000],
  ["M9", 31.876, 60.000],
  ["M9", 31.876, 80.000],
  ["M9", 31.876, 100.000],
  ["M9", 31.876, 120.000],
  ["M9", 42.622, 20.000],
  ["M9", 42.622, 40.000],
  ["M9", 42.622, 60.000],
  ["M9", 42.622, 80.000],
  ["M9", 42.622, 100.000],
  ["M9", 42.622, 120.000],
  ["M9", 52.646, 20.000],
  ["M9", 52.646, 40.000],
  ["M9", 52.646, 60.000],
  ["M9", 52.646, 80.000],
  ["M9", 52.646, 100.000],
  ["M9", 52.646, 120.000],
  ["M9", 68.267, 20.000],
  ["M9", 68.267, 40.000],
  ["M9", 68.267, 60.000],
  ["M9", 68.267, 80.000],
  ["M9", 68.267, 100.000],
  ["M9", 68.267, 120.000],
  ["M9", 82.287, 20.000],
  ["M9", 82.287, 40.000],
  ["M9", 82.287, 60.000],
  ["M9", 82.287, 80.000],
  ["M9", 82.287, 100.000],
  ["M9", 82.287, 120.000],
  ["M9", 94.708, 20.000],
  ["M9", 94.708, 40.000],
  ["M9", 94.708, 60.000],
  ["M9", 94.708, 80.000],
  ["M9", 94.708, 100.000],
  ["M9", 94.708, 120.000],
  ["M9", 111.638, 20.000],
  ["M9", 111.638, 40.000],
  ["M9", 111.638, 60.000],
  ["M9", 111.638, 80.000],
  ["M9", 111.638, 100.000],
  ["M9", 111.638, 120.000],
  ["M9", 127.359, 20.000],
  ["M9", 127.359, 40.000],
  ["M9", 127.359, 60.000],
  ["M9", 127.359, 80.000],
  ["M9", 127.359, 100.000],
  ["M9", 127.359, 120.000],
  ["M9", 141.379, 20.000],
  ["M9", 141.379, 40.000],
  ["M9", 141.379, 60.000],
  ["M9", 141.379, 80.000],
  ["M9", 141.379, 100.000],
  ["M9", 141.379, 120.000],
  ["M9", 153.700, 20.000],
  ["M9", 153.700, 40.000],
  ["M9", 153.700, 60.000],
  ["M9", 153.700, 80.000],
  ["M9", 153.700, 100.000],
  ["M9", 153.700, 120.000],
  ["M9", 163.724, 20.000],
  ["M9", 163.724, 40.000],
  ["M9", 163.724, 60.000],
  ["M9", 163.724, 80.000],
  ["M9", 163.724, 100.000],
  ["M9", 163.724, 120.000],
  ["M9", 182.183, 20.000],
  ["M9", 182.183, 40.000],
  ["M9", 182.183, 60.000],
  ["M9", 182.183, 80.000],
  ["M9", 182.183, 100.000],
  ["M9", 182.183, 120.000],
]
