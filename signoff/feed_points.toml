# Feed points of the chip grid, written by scripts/feed_points.tcl from the
# power grid database. Regenerate with 'make feed-points'; do not edit.
[power]
sources.VDD = [
  ["M8", 20.000, 177.880],
  ["M8", 60.000, 177.880],
  ["M8", 100.000, 177.880],
  ["M8", 140.000, 177.880],
  ["M8", 180.000, 177.880],
  ["M8", 220.000, 177.880],
  ["M8", 20.000, 156.280],
  ["M8", 60.000, 156.280],
  ["M8", 100.000, 156.280],
  ["M8", 140.000, 156.280],
  ["M8", 180.000, 156.280],
  ["M8", 220.000, 156.280],
  ["M8", 20.000, 134.680],
  ["M8", 60.000, 134.680],
  ["M8", 100.000, 134.680],
  ["M8", 140.000, 134.680],
  ["M8", 180.000, 134.680],
  ["M8", 220.000, 134.680],
  ["M8", 20.000, 113.080],
  ["M8", 60.000, 113.080],
  ["M8", 100.000, 113.080],
  ["M8", 140.000, 113.080],
  ["M8", 180.000, 113.080],
  ["M8", 220.000, 113.080],
  ["M8", 20.000, 91.480],
  ["M8", 60.000, 91.480],
  ["M8", 100.000, 91.480],
  ["M8", 140.000, 91.480],
  ["M8", 180.000, 91.480],
  ["M8", 220.000, 91.480],
  ["M8", 20.000, 69.880],
  ["M8", 60.000, 69.880],
  ["M8", 100.000, 69.880],
  ["M8", 140.000, 69.880],
  ["M8", 180.000, 69.880],
  ["M8", 220.000, 69.880],
  ["M8", 20.000, 48.280],
  ["M8", 60.000, 48.280],
  ["M8", 100.000, 48.280],
  ["M8", 140.000, 48.280],
  ["M8", 180.000, 48.280],
  ["M8", 220.000, 48.280],
  ["M8", 20.000, 26.680],
  ["M8", 60.000, 26.680],
  ["M8", 100.000, 26.680],
  ["M8", 140.000, 26.680],
  ["M8", 180.000, 26.680],
  ["M8", 220.000, 26.680],
  ["M8", 20.000, 5.080],
  ["M8", 60.000, 5.080],
  ["M8", 100.000, 5.080],
  ["M8", 140.000, 5.080],
  ["M8", 180.000, 5.080],
  ["M8", 220.000, 5.080],
]
sources.VSS = [
  ["M8", 40.000, 197.480],
  ["M8", 80.000, 197.480],
  ["M8", 120.000, 197.480],
  ["M8", 160.000, 197.480],
  ["M8", 200.000, 197.480],
  ["M8", 240.000, 197.480],
  ["M8", 40.000, 175.880],
  ["M8", 80.000, 175.880],
  ["M8", 120.000, 175.880],
  ["M8", 160.000, 175.880],
  ["M8", 200.000, 175.880],
  ["M8", 240.000, 175.880],
  ["M8", 40.000, 154.280],
  ["M8", 80.000, 154.280],
  ["M8", 120.000, 154.280],
  ["M8", 160.000, 154.280],
  ["M8", 200.000, 154.280],
  ["M8", 240.000, 154.280],
  ["M8", 40.000, 132.680],
  ["M8", 80.000, 132.680],
  ["M8", 120.000, 132.680],
  ["M8", 160.000, 132.680],
  ["M8", 200.000, 132.680],
  ["M8", 240.000, 132.680],
  ["M8", 40.000, 111.080],
  ["M8", 80.000, 111.080],
  ["M8", 120.000, 111.080],
  ["M8", 160.000, 111.080],
  ["M8", 200.000, 111.080],
  ["M8", 240.000, 111.080],
  ["M8", 40.000, 89.480],
  ["M8", 80.000, 89.480],
  ["M8", 120.000, 89.480],
  ["M8", 160.000, 89.480],
  ["M8", 200.000, 89.480],
  ["M8", 240.000, 89.480],
  ["M8", 40.000, 67.880],
  ["M8", 80.000, 67.880],
  ["M8", 120.000, 67.880],
  ["M8", 160.000, 67.880],
  ["M8", 200.000, 67.880],
  ["M8", 240.000, 67.880],
  ["M8", 40.000, 46.280],
  ["M8", 80.000, 46.280],
  ["M8", 120.000, 46.280],
  ["M8", 160.000, 46.280],
  ["M8", 200.000, 46.280],
  ["M8", 240.000, 46.280],
  ["M8", 40.000, 24.680],
  ["M8", 80.000, 24.680],
  ["M8", 120.000, 24.680],
  ["M8", 160.000, 24.680],
  ["M8", 200.000, 24.680],
  ["M8", 240.000, 24.680],
  ["M8", 40.000, 3.080],
  ["M8", 80.000, 3.080],
  ["M8", 120.000, 3.080],
  ["M8", 160.000, 3.080],
  ["M8", 200.000, 3.080],
  ["M8", 240.000, 3.080],
]
