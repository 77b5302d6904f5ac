# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[power]
# Feed points of the bumps over the M9 straps, written by scripts/ir_drop.tcl (make ir-drop):
# 16 um pads on a 40 um grid, VDD and VSS alternating, one point every 2 um under each pad.
sources.VDD = [
  ["M9", 29.417, 19.885],
  ["M9", 29.417, 21.885],
  ["M9", 29.417, 23.885],
  ["M9", 29.417, 25.885],
  ["M9", 29.417, 27.885],
  ["M9", 29.417, 29.885],
  ["M9", 29.417, 31.885],
  ["M9", 29.417, 33.885],
  ["M9", 29.417, 35.885],
  ["M9", 23.660, 19.885],
  ["M9", 23.660, 21.885],
  ["M9", 23.660, 23.885],
  ["M9", 23.660, 25.885],
  ["M9", 23.660, 27.885],
  ["M9", 23.660, 29.885],
  ["M9", 23.660, 31.885],
  ["M9", 23.660, 33.885],
  ["M9", 23.660, 35.885],
  ["M9", 17.660, 19.885],
  ["M9", 17.660, 21.885],
  ["M9", 17.660, 23.885],
  ["M9", 17.660, 25.885],
  ["M9", 17.660, 27.885],
  ["M9", 17.660, 29.885],
  ["M9", 17.660, 31.885],
  ["M9", 17.660, 33.885],
  ["M9", 17.660, 35.885],
  ["M9", 29.417, 99.885],
  ["M9", 29.417, 101.885],
  ["M9", 29.417, 103.885],
  ["M9", 29.417, 105.885],
  ["M9", 29.417, 107.885],
  ["M9", 29.417, 109.885],
  ["M9", 29.417, 111.885],
  ["M9", 29.417, 113.885],
  ["M9", 29.417, 115.885],
  ["M9", 23.660, 99.885],
  ["M9", 23.660, 101.885],
  ["M9", 23.660, 103.885],
  ["M9", 23.660, 105.885],
  ["M9", 23.660, 107.885],
  ["M9", 23.660, 109.885],
  ["M9", 23.660, 111.885],
  ["M9", 23.660, 113.885],
  ["M9", 23.660, 115.885],
  ["M9", 17.660, 99.885],
  ["M9", 17.660, 101.885],
  ["M9", 17.660, 103.885],
  ["M9", 17.660, 105.885],
  ["M9", 17.660, 107.885],
  ["M9", 17.660, 109.885],
  ["M9", 17.660, 111.885],
  ["M9", 17.660, 113.885],
  ["M9", 17.660, 115.885],
  ["M9", 65.660, 59.885],
  ["M9", 65.660, 61.885],
  ["M9", 65.660, 63.885],
  ["M9", 65.660, 65.885],
  ["M9", 65.660, 67.885],
  ["M9", 65.660, 69.885],
  ["M9", 65.660, 71.885],
  ["M9", 65.660, 73.885],
  ["M9", 65.660, 75.885],
  ["M9", 59.660, 59.885],
  ["M9", 59.660, 61.885],
  ["M9", 59.660, 63.885],
  ["M9", 59.660, 65.885],
  ["M9", 59.660, 67.885],
  ["M9", 59.660, 69.885],
  ["M9", 59.660, 71.885],
  ["M9", 59.660, 73.885],
  ["M9", 59.660, 75.885],
  ["M9", 54.417, 59.885],
  ["M9", 54.417, 61.885],
  ["M9", 54.417, 63.885],
  ["M9", 54.417, 65.885],
  ["M9", 54.417, 67.885],
  ["M9", 54.417, 69.885],
  ["M9", 54.417, 71.885],
  ["M9", 54.417, 73.885],
  ["M9", 54.417, 75.885],
  ["M9", 65.660, 139.885],
  ["M9", 65.660, 141.885],
  ["M9", 65.660, 143.885],
  ["M9", 65.660, 145.885],
  ["M9", 65.660, 147.885],
  ["M9", 65.660, 149.885],
  ["M9", 65.660, 151.885],
  ["M9", 65.660, 153.885],
  ["M9", 65.660, 155.885],
  ["M9", 59.660, 139.885],
  ["M9", 59.660, 141.885],
  ["M9", 59.660, 143.885],
  ["M9", 59.660, 145.885],
  ["M9", 59.660, 147.885],
  ["M9", 59.660, 149.885],
  ["M9", 59.660, 151.885],
  ["M9", 59.660, 153.885],
  ["M9", 59.660, 155.885],
  ["M9", 54.417, 139.885],
  ["M9", 54.417, 141.885],
  ["M9", 54.417, 143.885],
  ["M9", 54.417, 145.885],
  ["M9", 54.417, 147.885],
  ["M9", 54.417, 149.885],
  ["M9", 54.417, 151.885],
  ["M9", 54.417, 153.885],
  ["M9", 54.417, 155.885],
  ["M9", 107.660, 19.885],
  ["M9", 107.660, 21.885],
  ["M9", 107.660, 23.885],
  ["M9", 107.660, 25.885],
  ["M9", 107.660, 27.885],
  ["M9", 107.660, 29.885],
  ["M9", 107.660, 31.885],
  ["M9", 107.660, 33.885],
  ["M9", 107.660, 35.885],
  ["M9", 101.660, 19.885],
  ["M9", 101.660, 21.885],
  ["M9", 101.660, 23.885],
  ["M9", 101.660, 25.885],
  ["M9", 101.660, 27.885],
  ["M9", 101.660, 29.885],
  ["M9", 101.660, 31.885],
  ["M9", 101.660, 33.885],
  ["M9", 101.660, 35.885],
  ["M9", 95.660, 19.885],
  ["M9", 95.660, 21.885],
  ["M9", 95.660, 23.885],
  ["M9", 95.660, 25.885],
  ["M9", 95.660, 27.885],
  ["M9", 95.660, 29.885],
  ["M9", 95.660, 31.885],
  ["M9", 95.660, 33.885],
  ["M9", 95.660, 35.885],
  ["M9", 107.660, 99.885],
  ["M9", 107.660, 101.885],
  ["M9", 107.660, 103.885],
  ["M9", 107.660, 105.885],
  ["M9", 107.660, 107.885],
  ["M9", 107.660, 109.885],
  ["M9", 107.660, 111.885],
  ["M9", 107.660, 113.885],
  ["M9", 107.660, 115.885],
  ["M9", 101.660, 99.885],
  ["M9", 101.660, 101.885],
  ["M9", 101.660, 103.885],
  ["M9", 101.660, 105.885],
  ["M9", 101.660, 107.885],
  ["M9", 101.660, 109.885],
  ["M9", 101.660, 111.885],
  ["M9", 101.660, 113.885],
  ["M9", 101.660, 115.885],
  ["M9", 95.660, 99.885],
  ["M9", 95.660, 101.885],
  ["M9", 95.660, 103.885],
  ["M9", 95.660, 105.885],
  ["M9", 95.660, 107.885],
  ["M9", 95.660, 109.885],
  ["M9", 95.660, 111.885],
  ["M9", 95.660, 113.885],
  ["M9", 95.660, 115.885],
  ["M9", 149.418, 59.885],
  ["M9", 149.418, 61.885],
  ["M9", 149.418, 63.885],
  ["M9", 149.418, 65.885],
  ["M9", 149.418, 67.885],
  ["M9", 149.418, 69.885],
  ["M9", 149.418, 71.885],
  ["M9", 149.418, 73.885],
  ["M9", 149.418, 75.885],
  ["M9", 143.660, 59.885],
  ["M9", 143.660, 61.885],
  ["M9", 143.660, 63.885],
  ["M9", 143.660, 65.885],
  ["M9", 143.660, 67.885],
  ["M9", 143.660, 69.885],
  ["M9", 143.660, 71.885],
  ["M9", 143.660, 73.885],
  ["M9", 143.660, 75.885],
  ["M9", 137.660, 59.885],
  ["M9", 137.660, 61.885],
  ["M9", 137.660, 63.885],
  ["M9", 137.660, 65.885],
  ["M9", 137.660, 67.885],
  ["M9", 137.660, 69.885],
  ["M9", 137.660, 71.885],
  ["M9", 137.660, 73.885],
  ["M9", 137.660, 75.885],
  ["M9", 149.418, 139.885],
  ["M9", 149.418, 141.885],
  ["M9", 149.418, 143.885],
  ["M9", 149.418, 145.885],
  ["M9", 149.418, 147.885],
  ["M9", 149.418, 149.885],
  ["M9", 149.418, 151.885],
  ["M9", 149.418, 153.885],
  ["M9", 149.418, 155.885],
  ["M9", 143.660, 139.885],
  ["M9", 143.660, 141.885],
  ["M9", 143.660, 143.885],
  ["M9", 143.660, 145.885],
  ["M9", 143.660, 147.885],
  ["M9", 143.660, 149.885],
  ["M9", 143.660, 151.885],
  ["M9", 143.660, 153.885],
  ["M9", 143.660, 155.885],
  ["M9", 137.660, 139.885],
  ["M9", 137.660, 141.885],
  ["M9", 137.660, 143.885],
  ["M9", 137.660, 145.885],
  ["M9", 137.660, 147.885],
  ["M9", 137.660, 149.885],
  ["M9", 137.660, 151.885],
  ["M9", 137.660, 153.885],
  ["M9", 137.660, 155.885],
  ["M9", 185.660, 19.885],
  ["M9", 185.660, 21.885],
  ["M9", 185.660, 23.885],
  ["M9", 185.660, 25.885],
  ["M9", 185.660, 27.885],
  ["M9", 185.660, 29.885],
  ["M9", 185.660, 31.885],
  ["M9", 185.660, 33.885],
  ["M9", 185.660, 35.885],
  ["M9", 179.660, 19.885],
  ["M9", 179.660, 21.885],
  ["M9", 179.660, 23.885],
  ["M9", 179.660, 25.885],
  ["M9", 179.660, 27.885],
  ["M9", 179.660, 29.885],
  ["M9", 179.660, 31.885],
  ["M9", 179.660, 33.885],
  ["M9", 179.660, 35.885],
  ["M9", 174.418, 19.885],
  ["M9", 174.418, 21.885],
  ["M9", 174.418, 23.885],
  ["M9", 174.418, 25.885],
  ["M9", 174.418, 27.885],
  ["M9", 174.418, 29.885],
  ["M9", 174.418, 31.885],
  ["M9", 174.418, 33.885],
  ["M9", 174.418, 35.885],
  ["M9", 185.660, 99.885],
  ["M9", 185.660, 101.885],
  ["M9", 185.660, 103.885],
  ["M9", 185.660, 105.885],
  ["M9", 185.660, 107.885],
  ["M9", 185.660, 109.885],
  ["M9", 185.660, 111.885],
  ["M9", 185.660, 113.885],
  ["M9", 185.660, 115.885],
  ["M9", 179.660, 99.885],
  ["M9", 179.660, 101.885],
  ["M9", 179.660, 103.885],
  ["M9", 179.660, 105.885],
  ["M9", 179.660, 107.885],
  ["M9", 179.660, 109.885],
  ["M9", 179.660, 111.885],
  ["M9", 179.660, 113.885],
  ["M9", 179.660, 115.885],
  ["M9", 174.418, 99.885],
  ["M9", 174.418, 101.885],
  ["M9", 174.418, 103.885],
  ["M9", 174.418, 105.885],
  ["M9", 174.418, 107.885],
  ["M9", 174.418, 109.885],
  ["M9", 174.418, 111.885],
  ["M9", 174.418, 113.885],
  ["M9", 174.418, 115.885],
  ["M9", 227.660, 59.885],
  ["M9", 227.660, 61.885],
  ["M9", 227.660, 63.885],
  ["M9", 227.660, 65.885],
  ["M9", 227.660, 67.885],
  ["M9", 227.660, 69.885],
  ["M9", 227.660, 71.885],
  ["M9", 227.660, 73.885],
  ["M9", 227.660, 75.885],
  ["M9", 221.660, 59.885],
  ["M9", 221.660, 61.885],
  ["M9", 221.660, 63.885],
  ["M9", 221.660, 65.885],
  ["M9", 221.660, 67.885],
  ["M9", 221.660, 69.885],
  ["M9", 221.660, 71.885],
  ["M9", 221.660, 73.885],
  ["M9", 221.660, 75.885],
  ["M9", 215.660, 59.885],
  ["M9", 215.660, 61.885],
  ["M9", 215.660, 63.885],
  ["M9", 215.660, 65.885],
  ["M9", 215.660, 67.885],
  ["M9", 215.660, 69.885],
  ["M9", 215.660, 71.885],
  ["M9", 215.660, 73.885],
  ["M9", 215.660, 75.885],
  ["M9", 227.660, 139.885],
  ["M9", 227.660, 141.885],
  ["M9", 227.660, 143.885],
  ["M9", 227.660, 145.885],
  ["M9", 227.660, 147.885],
  ["M9", 227.660, 149.885],
  ["M9", 227.660, 151.885],
  ["M9", 227.660, 153.885],
  ["M9", 227.660, 155.885],
  ["M9", 221.660, 139.885],
  ["M9", 221.660, 141.885],
  ["M9", 221.660, 143.885],
  ["M9", 221.660, 145.885],
  ["M9", 221.660, 147.885],
  ["M9", 221.660, 149.885],
  ["M9", 221.660, 151.885],
  ["M9", 221.660, 153.885],
  ["M9", 221.660, 155.885],
  ["M9", 215.660, 139.885],
  ["M9", 215.660, 141.885],
  ["M9", 215.660, 143.885],
  ["M9", 215.660, 145.885],
  ["M9", 215.660, 147.885],
  ["M9", 215.660, 149.885],
  ["M9", 215.660, 151.885],
  ["M9", 215.660, 153.885],
  ["M9", 215.660, 155.885]
]
sources.VSS = [
  ["M9", 26.660, 59.885],
  ["M9", 26.660, 61.885],
  ["M9", 26.660, 63.885],
  ["M9", 26.660, 65.885],
  ["M9", 26.660, 67.885],
  ["M9", 26.660, 69.885],
  ["M9", 26.660, 71.885],
  ["M9", 26.660, 73.885],
  ["M9", 26.660, 75.885],
  ["M9", 20.660, 59.885],
  ["M9", 20.660, 61.885],
  ["M9", 20.660, 63.885],
  ["M9", 20.660, 65.885],
  ["M9", 20.660, 67.885],
  ["M9", 20.660, 69.885],
  ["M9", 20.660, 71.885],
  ["M9", 20.660, 73.885],
  ["M9", 20.660, 75.885],
  ["M9", 14.917, 59.885],
  ["M9", 14.917, 61.885],
  ["M9", 14.917, 63.885],
  ["M9", 14.917, 65.885],
  ["M9", 14.917, 67.885],
  ["M9", 14.917, 69.885],
  ["M9", 14.917, 71.885],
  ["M9", 14.917, 73.885],
  ["M9", 14.917, 75.885],
  ["M9", 26.660, 139.885],
  ["M9", 26.660, 141.885],
  ["M9", 26.660, 143.885],
  ["M9", 26.660, 145.885],
  ["M9", 26.660, 147.885],
  ["M9", 26.660, 149.885],
  ["M9", 26.660, 151.885],
  ["M9", 26.660, 153.885],
  ["M9", 26.660, 155.885],
  ["M9", 20.660, 139.885],
  ["M9", 20.660, 141.885],
  ["M9", 20.660, 143.885],
  ["M9", 20.660, 145.885],
  ["M9", 20.660, 147.885],
  ["M9", 20.660, 149.885],
  ["M9", 20.660, 151.885],
  ["M9", 20.660, 153.885],
  ["M9", 20.660, 155.885],
  ["M9", 14.917, 139.885],
  ["M9", 14.917, 141.885],
  ["M9", 14.917, 143.885],
  ["M9", 14.917, 145.885],
  ["M9", 14.917, 147.885],
  ["M9", 14.917, 149.885],
  ["M9", 14.917, 151.885],
  ["M9", 14.917, 153.885],
  ["M9", 14.917, 155.885],
  ["M9", 68.660, 19.885],
  ["M9", 68.660, 21.885],
  ["M9", 68.660, 23.885],
  ["M9", 68.660, 25.885],
  ["M9", 68.660, 27.885],
  ["M9", 68.660, 29.885],
  ["M9", 68.660, 31.885],
  ["M9", 68.660, 33.885],
  ["M9", 68.660, 35.885],
  ["M9", 62.660, 19.885],
  ["M9", 62.660, 21.885],
  ["M9", 62.660, 23.885],
  ["M9", 62.660, 25.885],
  ["M9", 62.660, 27.885],
  ["M9", 62.660, 29.885],
  ["M9", 62.660, 31.885],
  ["M9", 62.660, 33.885],
  ["M9", 62.660, 35.885],
  ["M9", 56.660, 19.885],
  ["M9", 56.660, 21.885],
  ["M9", 56.660, 23.885],
  ["M9", 56.660, 25.885],
  ["M9", 56.660, 27.885],
  ["M9", 56.660, 29.885],
  ["M9", 56.660, 31.885],
  ["M9", 56.660, 33.885],
  ["M9", 56.660, 35.885],
  ["M9", 68.660, 99.885],
  ["M9", 68.660, 101.885],
  ["M9", 68.660, 103.885],
  ["M9", 68.660, 105.885],
  ["M9", 68.660, 107.885],
  ["M9", 68.660, 109.885],
  ["M9", 68.660, 111.885],
  ["M9", 68.660, 113.885],
  ["M9", 68.660, 115.885],
  ["M9", 62.660, 99.885],
  ["M9", 62.660, 101.885],
  ["M9", 62.660, 103.885],
  ["M9", 62.660, 105.885],
  ["M9", 62.660, 107.885],
  ["M9", 62.660, 109.885],
  ["M9", 62.660, 111.885],
  ["M9", 62.660, 113.885],
  ["M9", 62.660, 115.885],
  ["M9", 56.660, 99.885],
  ["M9", 56.660, 101.885],
  ["M9", 56.660, 103.885],
  ["M9", 56.660, 105.885],
  ["M9", 56.660, 107.885],
  ["M9", 56.660, 109.885],
  ["M9", 56.660, 111.885],
  ["M9", 56.660, 113.885],
  ["M9", 56.660, 115.885],
  ["M9", 109.917, 59.885],
  ["M9", 109.917, 61.885],
  ["M9", 109.917, 63.885],
  ["M9", 109.917, 65.885],
  ["M9", 109.917, 67.885],
  ["M9", 109.917, 69.885],
  ["M9", 109.917, 71.885],
  ["M9", 109.917, 73.885],
  ["M9", 109.917, 75.885],
  ["M9", 104.660, 59.885],
  ["M9", 104.660, 61.885],
  ["M9", 104.660, 63.885],
  ["M9", 104.660, 65.885],
  ["M9", 104.660, 67.885],
  ["M9", 104.660, 69.885],
  ["M9", 104.660, 71.885],
  ["M9", 104.660, 73.885],
  ["M9", 104.660, 75.885],
  ["M9", 98.660, 59.885],
  ["M9", 98.660, 61.885],
  ["M9", 98.660, 63.885],
  ["M9", 98.660, 65.885],
  ["M9", 98.660, 67.885],
  ["M9", 98.660, 69.885],
  ["M9", 98.660, 71.885],
  ["M9", 98.660, 73.885],
  ["M9", 98.660, 75.885],
  ["M9", 109.917, 139.885],
  ["M9", 109.917, 141.885],
  ["M9", 109.917, 143.885],
  ["M9", 109.917, 145.885],
  ["M9", 109.917, 147.885],
  ["M9", 109.917, 149.885],
  ["M9", 109.917, 151.885],
  ["M9", 109.917, 153.885],
  ["M9", 109.917, 155.885],
  ["M9", 104.660, 139.885],
  ["M9", 104.660, 141.885],
  ["M9", 104.660, 143.885],
  ["M9", 104.660, 145.885],
  ["M9", 104.660, 147.885],
  ["M9", 104.660, 149.885],
  ["M9", 104.660, 151.885],
  ["M9", 104.660, 153.885],
  ["M9", 104.660, 155.885],
  ["M9", 98.660, 139.885],
  ["M9", 98.660, 141.885],
  ["M9", 98.660, 143.885],
  ["M9", 98.660, 145.885],
  ["M9", 98.660, 147.885],
  ["M9", 98.660, 149.885],
  ["M9", 98.660, 151.885],
  ["M9", 98.660, 153.885],
  ["M9", 98.660, 155.885],
  ["M9", 146.660, 19.885],
  ["M9", 146.660, 21.885],
  ["M9", 146.660, 23.885],
  ["M9", 146.660, 25.885],
  ["M9", 146.660, 27.885],
  ["M9", 146.660, 29.885],
  ["M9", 146.660, 31.885],
  ["M9", 146.660, 33.885],
  ["M9", 146.660, 35.885],
  ["M9", 140.660, 19.885],
  ["M9", 140.660, 21.885],
  ["M9", 140.660, 23.885],
  ["M9", 140.660, 25.885],
  ["M9", 140.660, 27.885],
  ["M9", 140.660, 29.885],
  ["M9", 140.660, 31.885],
  ["M9", 140.660, 33.885],
  ["M9", 140.660, 35.885],
  ["M9", 134.918, 19.885],
  ["M9", 134.918, 21.885],
  ["M9", 134.918, 23.885],
  ["M9", 134.918, 25.885],
  ["M9", 134.918, 27.885],
  ["M9", 134.918, 29.885],
  ["M9", 134.918, 31.885],
  ["M9", 134.918, 33.885],
  ["M9", 134.918, 35.885],
  ["M9", 146.660, 99.885],
  ["M9", 146.660, 101.885],
  ["M9", 146.660, 103.885],
  ["M9", 146.660, 105.885],
  ["M9", 146.660, 107.885],
  ["M9", 146.660, 109.885],
  ["M9", 146.660, 111.885],
  ["M9", 146.660, 113.885],
  ["M9", 146.660, 115.885],
  ["M9", 140.660, 99.885],
  ["M9", 140.660, 101.885],
  ["M9", 140.660, 103.885],
  ["M9", 140.660, 105.885],
  ["M9", 140.660, 107.885],
  ["M9", 140.660, 109.885],
  ["M9", 140.660, 111.885],
  ["M9", 140.660, 113.885],
  ["M9", 140.660, 115.885],
  ["M9", 134.918, 99.885],
  ["M9", 134.918, 101.885],
  ["M9", 134.918, 103.885],
  ["M9", 134.918, 105.885],
  ["M9", 134.918, 107.885],
  ["M9", 134.918, 109.885],
  ["M9", 134.918, 111.885],
  ["M9", 134.918, 113.885],
  ["M9", 134.918, 115.885],
  ["M9", 188.660, 59.885],
  ["M9", 188.660, 61.885],
  ["M9", 188.660, 63.885],
  ["M9", 188.660, 65.885],
  ["M9", 188.660, 67.885],
  ["M9", 188.660, 69.885],
  ["M9", 188.660, 71.885],
  ["M9", 188.660, 73.885],
  ["M9", 188.660, 75.885],
  ["M9", 182.660, 59.885],
  ["M9", 182.660, 61.885],
  ["M9", 182.660, 63.885],
  ["M9", 182.660, 65.885],
  ["M9", 182.660, 67.885],
  ["M9", 182.660, 69.885],
  ["M9", 182.660, 71.885],
  ["M9", 182.660, 73.885],
  ["M9", 182.660, 75.885],
  ["M9", 176.660, 59.885],
  ["M9", 176.660, 61.885],
  ["M9", 176.660, 63.885],
  ["M9", 176.660, 65.885],
  ["M9", 176.660, 67.885],
  ["M9", 176.660, 69.885],
  ["M9", 176.660, 71.885],
  ["M9", 176.660, 73.885],
  ["M9", 176.660, 75.885],
  ["M9", 188.660, 139.885],
  ["M9", 188.660, 141.885],
  ["M9", 188.660, 143.885],
  ["M9", 188.660, 145.885],
  ["M9", 188.660, 147.885],
  ["M9", 188.660, 149.885],
  ["M9", 188.660, 151.885],
  ["M9", 188.660, 153.885],
  ["M9", 188.660, 155.885],
  ["M9", 182.660, 139.885],
  ["M9", 182.660, 141.885],
  ["M9", 182.660, 143.885],
  ["M9", 182.660, 145.885],
  ["M9", 182.660, 147.885],
  ["M9", 182.660, 149.885],
  ["M9", 182.660, 151.885],
  ["M9", 182.660, 153.885],
  ["M9", 182.660, 155.885],
  ["M9", 176.660, 139.885],
  ["M9", 176.660, 141.885],
  ["M9", 176.660, 143.885],
  ["M9", 176.660, 145.885],
  ["M9", 176.660, 147.885],
  ["M9", 176.660, 149.885],
  ["M9", 176.660, 151.885],
  ["M9", 176.660, 153.885],
  ["M9", 176.660, 155.885],
  ["M9", 229.918, 19.885],
  ["M9", 229.918, 21.885],
  ["M9", 229.918, 23.885],
  ["M9", 229.918, 25.885],
  ["M9", 229.918, 27.885],
  ["M9", 229.918, 29.885],
  ["M9", 229.918, 31.885],
  ["M9", 229.918, 33.885],
  ["M9", 229.918, 35.885],
  ["M9", 224.660, 19.885],
  ["M9", 224.660, 21.885],
  ["M9", 224.660, 23.885],
  ["M9", 224.660, 25.885],
  ["M9", 224.660, 27.885],
  ["M9", 224.660, 29.885],
  ["M9", 224.660, 31.885],
  ["M9", 224.660, 33.885],
  ["M9", 224.660, 35.885],
  ["M9", 218.660, 19.885],
  ["M9", 218.660, 21.885],
  ["M9", 218.660, 23.885],
  ["M9", 218.660, 25.885],
  ["M9", 218.660, 27.885],
  ["M9", 218.660, 29.885],
  ["M9", 218.660, 31.885],
  ["M9", 218.660, 33.885],
  ["M9", 218.660, 35.885],
  ["M9", 229.918, 99.885],
  ["M9", 229.918, 101.885],
  ["M9", 229.918, 103.885],
  ["M9", 229.918, 105.885],
  ["M9", 229.918, 107.885],
  ["M9", 229.918, 109.885],
  ["M9", 229.918, 111.885],
  ["M9", 229.918, 113.885],
  ["M9", 229.918, 115.885],
  ["M9", 224.660, 99.885],
  ["M9", 224.660, 101.885],
  ["M9", 224.660, 103.885],
  ["M9", 224.660, 105.885],
  ["M9", 224.660, 107.885],
  ["M9", 224.660, 109.885],
  ["M9", 224.660, 111.885],
  ["M9", 224.660, 113.885],
  ["M9", 224.660, 115.885],
  ["M9", 218.660, 99.885],
  ["M9", 218.660, 101.885],
  ["M9", 218.660, 103.885],
  ["M9", 218.660, 105.885],
  ["M9", 218.660, 107.885],
  ["M9", 218.660, 109.885],
  ["M9", 218.660, 111.885],
  ["M9", 218.660, 113.885],
  ["M9", 218.660, 115.885]
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# RESERVED FIELDS
[[allow]]
what = "constant_output"
names = [
  "app_data[86]", "app_data[87]", "app_data[88]", "app_data[89]", "app_data[90]", "app_data[91]", "app_data[92]", "app_data[93]",
  "app_data[94]", "app_data[95]",
  "disp_data[60]", "disp_data[61]", "disp_data[62]", "disp_data[63]"
]
reason = "reserved fields of the append and dispatch words, driven to zero as the interface specifies"

[[allow]]
what = "unread_input"
names = [
  "cmd_data[65]", "cmd_data[66]", "cmd_data[67]", "cmd_data[68]", "cmd_data[69]", "cmd_data[70]", "cmd_data[71]", "cmd_data[72]",
  "cmd_data[73]", "cmd_data[74]", "cmd_data[75]", "cmd_data[76]", "cmd_data[77]", "cmd_data[78]", "cmd_data[79]", "cmd_data[80]",
  "cmd_data[81]", "cmd_data[82]", "cmd_data[83]", "cmd_data[84]", "cmd_data[85]", "cmd_data[86]", "cmd_data[87]", "cmd_data[88]",
  "cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]", "cmd_data[96]",
  "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]",
  "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]",
  "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]",
  "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]",
  "cpl_data[14]", "cpl_data[15]", "cpl_data[16]", "cpl_data[17]", "cpl_data[18]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]",
  "cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]",
  "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]",
  "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]",
  "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"
]
reason = "reserved command bits, and the completion's zone and reserved bits, which the interface leaves unread"

# PORT REGISTERS CLOCKED AHEAD
[[timing.offset]]
name = ["u_map_pipe.u_noc_if.response_data*"]
reason = "NoC response capture registers hang one clock stage above their leaf, so that inputs with 0 ps outside delay keep hold without delay buffers; the own clock tree check holds them to at most 5% of the period ahead of the mean"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_level", "u_reg_bridge.done_level", "u_reg_bridge.hold_level"]
reason = "request, acknowledge and core reset levels of the register bridge, each through two flip-flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
reason = "core reset; assertion and release both pass the three-flop core clock synchronizer, so it acts only while clk runs"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stage1"]
reason = "register port reset; assertion and release both pass the three-flop register clock synchronizer"

[[crossing]]
scheme = "reset"
from = ["por_n"]
to = ["u_por_sync.stage1", "u_reg_por_sync.stage1"]
reason = "power-on reset; assertion and release both pass a three-flop synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata"]
to = ["u_reg_bridge.acc_write", "u_reg_bridge.acc_addr", "u_reg_bridge.acc_wdata"]
reason = "access words held from the request until the level falls, taken by the core only after its synchronized request level is set"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_rdata"]
to = ["u_reg_bridge.reg_rdata"]
reason = "read data held in the core until the request falls, taken on the register side only after the synchronized acknowledge is set"
