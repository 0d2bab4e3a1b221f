# SUPPLY FEEDS
# The block is fed by bumps on M9: each rail's bumps on a 50 um grid, the VSS grid half a pitch
# off in x and y, with 16 um pads. Each source is one strap-wide square of an M9 strap of the
# rail under a pad. make ir writes these lists from the final layout and fails if they differ.
[power]
sources.VDD = [
  ["M9", 19.860, 11.920],
  ["M9", 19.860, 13.520],
  ["M9", 19.860, 15.120],
  ["M9", 19.860, 16.720],
  ["M9", 19.860, 18.320],
  ["M9", 19.860, 19.920],
  ["M9", 19.860, 21.520],
  ["M9", 19.860, 23.120],
  ["M9", 19.860, 24.720],
  ["M9", 9.060, 11.920],
  ["M9", 9.060, 13.520],
  ["M9", 9.060, 15.120],
  ["M9", 9.060, 16.720],
  ["M9", 9.060, 18.320],
  ["M9", 9.060, 19.920],
  ["M9", 9.060, 21.520],
  ["M9", 9.060, 23.120],
  ["M9", 9.060, 24.720],
  ["M9", 19.860, 61.920],
  ["M9", 19.860, 63.520],
  ["M9", 19.860, 65.120],
  ["M9", 19.860, 66.720],
  ["M9", 19.860, 68.320],
  ["M9", 19.860, 69.920],
  ["M9", 19.860, 71.520],
  ["M9", 19.860, 73.120],
  ["M9", 19.860, 74.720],
  ["M9", 19.860, 76.320],
  ["M9", 9.060, 61.920],
  ["M9", 9.060, 63.520],
  ["M9", 9.060, 65.120],
  ["M9", 9.060, 66.720],
  ["M9", 9.060, 68.320],
  ["M9", 9.060, 69.920],
  ["M9", 9.060, 71.520],
  ["M9", 9.060, 73.120],
  ["M9", 9.060, 74.720],
  ["M9", 9.060, 76.320],
  ["M9", 19.860, 111.920],
  ["M9", 19.860, 113.520],
  ["M9", 19.860, 115.120],
  ["M9", 19.860, 116.720],
  ["M9", 19.860, 118.320],
  ["M9", 19.860, 119.920],
  ["M9", 19.860, 121.520],
  ["M9", 19.860, 123.120],
  ["M9", 19.860, 124.720],
  ["M9", 19.860, 126.320],
  ["M9", 9.060, 111.920],
  ["M9", 9.060, 113.520],
  ["M9", 9.060, 115.120],
  ["M9", 9.060, 116.720],
  ["M9", 9.060, 118.320],
  ["M9", 9.060, 119.920],
  ["M9", 9.060, 121.520],
  ["M9", 9.060, 123.120],
  ["M9", 9.060, 124.720],
  ["M9", 9.060, 126.320],
  ["M9", 41.460, 36.920],
  ["M9", 41.460, 38.520],
  ["M9", 41.460, 40.120],
  ["M9", 41.460, 41.720],
  ["M9", 41.460, 43.320],
  ["M9", 41.460, 44.920],
  ["M9", 41.460, 46.520],
  ["M9", 41.460, 48.120],
  ["M9", 41.460, 49.720],
  ["M9", 41.460, 86.920],
  ["M9", 41.460, 88.520],
  ["M9", 41.460, 90.120],
  ["M9", 41.460, 91.720],
  ["M9", 41.460, 93.320],
  ["M9", 41.460, 94.920],
  ["M9", 41.460, 96.520],
  ["M9", 41.460, 98.120],
  ["M9", 41.460, 99.720],
  ["M9", 41.460, 101.320],
  ["M9", 63.060, 11.920],
  ["M9", 63.060, 13.520],
  ["M9", 63.060, 15.120],
  ["M9", 63.060, 16.720],
  ["M9", 63.060, 18.320],
  ["M9", 63.060, 19.920],
  ["M9", 63.060, 21.520],
  ["M9", 63.060, 23.120],
  ["M9", 63.060, 24.720],
  ["M9", 63.060, 61.920],
  ["M9", 63.060, 63.520],
  ["M9", 63.060, 65.120],
  ["M9", 63.060, 66.720],
  ["M9", 63.060, 68.320],
  ["M9", 63.060, 69.920],
  ["M9", 63.060, 71.520],
  ["M9", 63.060, 73.120],
  ["M9", 63.060, 74.720],
  ["M9", 63.060, 76.320],
  ["M9", 63.060, 111.920],
  ["M9", 63.060, 113.520],
  ["M9", 63.060, 115.120],
  ["M9", 63.060, 116.720],
  ["M9", 63.060, 118.320],
  ["M9", 63.060, 119.920],
  ["M9", 63.060, 121.520],
  ["M9", 63.060, 123.120],
  ["M9", 63.060, 124.720],
  ["M9", 63.060, 126.320],
  ["M9", 95.460, 36.920],
  ["M9", 95.460, 38.520],
  ["M9", 95.460, 40.120],
  ["M9", 95.460, 41.720],
  ["M9", 95.460, 43.320],
  ["M9", 95.460, 44.920],
  ["M9", 95.460, 46.520],
  ["M9", 95.460, 48.120],
  ["M9", 95.460, 49.720],
  ["M9", 84.660, 36.920],
  ["M9", 84.660, 38.520],
  ["M9", 84.660, 40.120],
  ["M9", 84.660, 41.720],
  ["M9", 84.660, 43.320],
  ["M9", 84.660, 44.920],
  ["M9", 84.660, 46.520],
  ["M9", 84.660, 48.120],
  ["M9", 84.660, 49.720],
  ["M9", 84.660, 51.320],
  ["M9", 95.460, 86.920],
  ["M9", 95.460, 88.520],
  ["M9", 95.460, 90.120],
  ["M9", 95.460, 91.720],
  ["M9", 95.460, 93.320],
  ["M9", 95.460, 94.920],
  ["M9", 95.460, 96.520],
  ["M9", 95.460, 98.120],
  ["M9", 95.460, 99.720],
  ["M9", 84.660, 86.920],
  ["M9", 84.660, 88.520],
  ["M9", 84.660, 90.120],
  ["M9", 84.660, 91.720],
  ["M9", 84.660, 93.320],
  ["M9", 84.660, 94.920],
  ["M9", 84.660, 96.520],
  ["M9", 84.660, 98.120],
  ["M9", 84.660, 99.720],
  ["M9", 84.660, 101.320],
  ["M9", 117.060, 11.920],
  ["M9", 117.060, 13.520],
  ["M9", 117.060, 15.120],
  ["M9", 117.060, 16.720],
  ["M9", 117.060, 18.320],
  ["M9", 117.060, 19.920],
  ["M9", 117.060, 21.520],
  ["M9", 117.060, 23.120],
  ["M9", 117.060, 24.720],
  ["M9", 117.060, 26.320],
  ["M9", 106.260, 11.920],
  ["M9", 106.260, 13.520],
  ["M9", 106.260, 15.120],
  ["M9", 106.260, 16.720],
  ["M9", 106.260, 18.320],
  ["M9", 106.260, 19.920],
  ["M9", 106.260, 21.520],
  ["M9", 106.260, 23.120],
  ["M9", 106.260, 24.720],
  ["M9", 117.060, 61.920],
  ["M9", 117.060, 63.520],
  ["M9", 117.060, 65.120],
  ["M9", 117.060, 66.720],
  ["M9", 117.060, 68.320],
  ["M9", 117.060, 69.920],
  ["M9", 117.060, 71.520],
  ["M9", 117.060, 73.120],
  ["M9", 117.060, 74.720],
  ["M9", 117.060, 76.320],
  ["M9", 106.260, 61.920],
  ["M9", 106.260, 63.520],
  ["M9", 106.260, 65.120],
  ["M9", 106.260, 66.720],
  ["M9", 106.260, 68.320],
  ["M9", 106.260, 69.920],
  ["M9", 106.260, 71.520],
  ["M9", 106.260, 73.120],
  ["M9", 106.260, 74.720],
  ["M9", 117.060, 111.920],
  ["M9", 117.060, 113.520],
  ["M9", 117.060, 115.120],
  ["M9", 117.060, 116.720],
  ["M9", 117.060, 118.320],
  ["M9", 117.060, 119.920],
  ["M9", 117.060, 121.520],
  ["M9", 117.060, 123.120],
  ["M9", 117.060, 124.720],
  ["M9", 117.060, 126.320],
  ["M9", 106.260, 111.920],
  ["M9", 106.260, 113.520],
  ["M9", 106.260, 115.120],
  ["M9", 106.260, 116.720],
  ["M9", 106.260, 118.320],
  ["M9", 106.260, 119.920],
  ["M9", 106.260, 121.520],
  ["M9", 106.260, 123.120],
  ["M9", 106.260, 124.720],
  ["M9", 138.660, 36.920],
  ["M9", 138.660, 38.520],
  ["M9", 138.660, 40.120],
  ["M9", 138.660, 41.720],
  ["M9", 138.660, 43.320],
  ["M9", 138.660, 44.920],
  ["M9", 138.660, 46.520],
  ["M9", 138.660, 48.120],
  ["M9", 138.660, 49.720],
  ["M9", 138.660, 51.320],
  ["M9", 138.660, 86.920],
  ["M9", 138.660, 88.520],
  ["M9", 138.660, 90.120],
  ["M9", 138.660, 91.720],
  ["M9", 138.660, 93.320],
  ["M9", 138.660, 94.920],
  ["M9", 138.660, 96.520],
  ["M9", 138.660, 98.120],
  ["M9", 138.660, 99.720],
  ["M9", 138.660, 101.320],
  ["M9", 171.060, 11.920],
  ["M9", 171.060, 13.520],
  ["M9", 171.060, 15.120],
  ["M9", 171.060, 16.720],
  ["M9", 171.060, 18.320],
  ["M9", 171.060, 19.920],
  ["M9", 171.060, 21.520],
  ["M9", 171.060, 23.120],
  ["M9", 171.060, 24.720],
  ["M9", 160.260, 11.920],
  ["M9", 160.260, 13.520],
  ["M9", 160.260, 15.120],
  ["M9", 160.260, 16.720],
  ["M9", 160.260, 18.320],
  ["M9", 160.260, 19.920],
  ["M9", 160.260, 21.520],
  ["M9", 160.260, 23.120],
  ["M9", 160.260, 24.720],
  ["M9", 160.260, 26.320],
  ["M9", 171.060, 61.920],
  ["M9", 171.060, 63.520],
  ["M9", 171.060, 65.120],
  ["M9", 171.060, 66.720],
  ["M9", 171.060, 68.320],
  ["M9", 171.060, 69.920],
  ["M9", 171.060, 71.520],
  ["M9", 171.060, 73.120],
  ["M9", 171.060, 74.720],
  ["M9", 160.260, 61.920],
  ["M9", 160.260, 63.520],
  ["M9", 160.260, 65.120],
  ["M9", 160.260, 66.720],
  ["M9", 160.260, 68.320],
  ["M9", 160.260, 69.920],
  ["M9", 160.260, 71.520],
  ["M9", 160.260, 73.120],
  ["M9", 160.260, 74.720],
  ["M9", 160.260, 76.320],
  ["M9", 171.060, 111.920],
  ["M9", 171.060, 113.520],
  ["M9", 171.060, 115.120],
  ["M9", 171.060, 116.720],
  ["M9", 171.060, 118.320],
  ["M9", 171.060, 119.920],
  ["M9", 171.060, 121.520],
  ["M9", 171.060, 123.120],
  ["M9", 171.060, 124.720],
  ["M9", 160.260, 111.920],
  ["M9", 160.260, 113.520],
  ["M9", 160.260, 115.120],
  ["M9", 160.260, 116.720],
  ["M9", 160.260, 118.320],
  ["M9", 160.260, 119.920],
  ["M9", 160.260, 121.520],
  ["M9", 160.260, 123.120],
  ["M9", 160.260, 124.720],
  ["M9", 160.260, 126.320],
]
sources.VSS = [
  ["M9", 14.460, 36.920],
  ["M9", 14.460, 38.520],
  ["M9", 14.460, 40.120],
  ["M9", 14.460, 41.720],
  ["M9", 14.460, 43.320],
  ["M9", 14.460, 44.920],
  ["M9", 14.460, 46.520],
  ["M9", 14.460, 48.120],
  ["M9", 14.460, 49.720],
  ["M9", 14.460, 86.920],
  ["M9", 14.460, 88.520],
  ["M9", 14.460, 90.120],
  ["M9", 14.460, 91.720],
  ["M9", 14.460, 93.320],
  ["M9", 14.460, 94.920],
  ["M9", 14.460, 96.520],
  ["M9", 14.460, 98.120],
  ["M9", 14.460, 99.720],
  ["M9", 14.460, 101.320],
  ["M9", 46.860, 11.920],
  ["M9", 46.860, 13.520],
  ["M9", 46.860, 15.120],
  ["M9", 46.860, 16.720],
  ["M9", 46.860, 18.320],
  ["M9", 46.860, 19.920],
  ["M9", 46.860, 21.520],
  ["M9", 46.860, 23.120],
  ["M9", 46.860, 24.720],
  ["M9", 46.860, 26.320],
  ["M9", 36.060, 11.920],
  ["M9", 36.060, 13.520],
  ["M9", 36.060, 15.120],
  ["M9", 36.060, 16.720],
  ["M9", 36.060, 18.320],
  ["M9", 36.060, 19.920],
  ["M9", 36.060, 21.520],
  ["M9", 36.060, 23.120],
  ["M9", 36.060, 24.720],
  ["M9", 46.860, 61.920],
  ["M9", 46.860, 63.520],
  ["M9", 46.860, 65.120],
  ["M9", 46.860, 66.720],
  ["M9", 46.860, 68.320],
  ["M9", 46.860, 69.920],
  ["M9", 46.860, 71.520],
  ["M9", 46.860, 73.120],
  ["M9", 46.860, 74.720],
  ["M9", 46.860, 76.320],
  ["M9", 36.060, 61.920],
  ["M9", 36.060, 63.520],
  ["M9", 36.060, 65.120],
  ["M9", 36.060, 66.720],
  ["M9", 36.060, 68.320],
  ["M9", 36.060, 69.920],
  ["M9", 36.060, 71.520],
  ["M9", 36.060, 73.120],
  ["M9", 36.060, 74.720],
  ["M9", 36.060, 76.320],
  ["M9", 46.860, 111.920],
  ["M9", 46.860, 113.520],
  ["M9", 46.860, 115.120],
  ["M9", 46.860, 116.720],
  ["M9", 46.860, 118.320],
  ["M9", 46.860, 119.920],
  ["M9", 46.860, 121.520],
  ["M9", 46.860, 123.120],
  ["M9", 46.860, 124.720],
  ["M9", 46.860, 126.320],
  ["M9", 36.060, 111.920],
  ["M9", 36.060, 113.520],
  ["M9", 36.060, 115.120],
  ["M9", 36.060, 116.720],
  ["M9", 36.060, 118.320],
  ["M9", 36.060, 119.920],
  ["M9", 36.060, 121.520],
  ["M9", 36.060, 123.120],
  ["M9", 36.060, 124.720],
  ["M9", 36.060, 126.320],
  ["M9", 68.460, 36.920],
  ["M9", 68.460, 38.520],
  ["M9", 68.460, 40.120],
  ["M9", 68.460, 41.720],
  ["M9", 68.460, 43.320],
  ["M9", 68.460, 44.920],
  ["M9", 68.460, 46.520],
  ["M9", 68.460, 48.120],
  ["M9", 68.460, 49.720],
  ["M9", 57.660, 36.920],
  ["M9", 57.660, 38.520],
  ["M9", 57.660, 40.120],
  ["M9", 57.660, 41.720],
  ["M9", 57.660, 43.320],
  ["M9", 57.660, 44.920],
  ["M9", 57.660, 46.520],
  ["M9", 57.660, 48.120],
  ["M9", 57.660, 49.720],
  ["M9", 68.460, 86.920],
  ["M9", 68.460, 88.520],
  ["M9", 68.460, 90.120],
  ["M9", 68.460, 91.720],
  ["M9", 68.460, 93.320],
  ["M9", 68.460, 94.920],
  ["M9", 68.460, 96.520],
  ["M9", 68.460, 98.120],
  ["M9", 68.460, 99.720],
  ["M9", 57.660, 86.920],
  ["M9", 57.660, 88.520],
  ["M9", 57.660, 90.120],
  ["M9", 57.660, 91.720],
  ["M9", 57.660, 93.320],
  ["M9", 57.660, 94.920],
  ["M9", 57.660, 96.520],
  ["M9", 57.660, 98.120],
  ["M9", 57.660, 99.720],
  ["M9", 57.660, 101.320],
  ["M9", 90.060, 11.920],
  ["M9", 90.060, 13.520],
  ["M9", 90.060, 15.120],
  ["M9", 90.060, 16.720],
  ["M9", 90.060, 18.320],
  ["M9", 90.060, 19.920],
  ["M9", 90.060, 21.520],
  ["M9", 90.060, 23.120],
  ["M9", 90.060, 24.720],
  ["M9", 90.060, 26.320],
  ["M9", 90.060, 61.920],
  ["M9", 90.060, 63.520],
  ["M9", 90.060, 65.120],
  ["M9", 90.060, 66.720],
  ["M9", 90.060, 68.320],
  ["M9", 90.060, 69.920],
  ["M9", 90.060, 71.520],
  ["M9", 90.060, 73.120],
  ["M9", 90.060, 74.720],
  ["M9", 90.060, 76.320],
  ["M9", 90.060, 111.920],
  ["M9", 90.060, 113.520],
  ["M9", 90.060, 115.120],
  ["M9", 90.060, 116.720],
  ["M9", 90.060, 118.320],
  ["M9", 90.060, 119.920],
  ["M9", 90.060, 121.520],
  ["M9", 90.060, 123.120],
  ["M9", 90.060, 124.720],
  ["M9", 90.060, 126.320],
  ["M9", 122.460, 36.920],
  ["M9", 122.460, 38.520],
  ["M9", 122.460, 40.120],
  ["M9", 122.460, 41.720],
  ["M9", 122.460, 43.320],
  ["M9", 122.460, 44.920],
  ["M9", 122.460, 46.520],
  ["M9", 122.460, 48.120],
  ["M9", 122.460, 49.720],
  ["M9", 111.660, 36.920],
  ["M9", 111.660, 38.520],
  ["M9", 111.660, 40.120],
  ["M9", 111.660, 41.720],
  ["M9", 111.660, 43.320],
  ["M9", 111.660, 44.920],
  ["M9", 111.660, 46.520],
  ["M9", 111.660, 48.120],
  ["M9", 111.660, 49.720],
  ["M9", 111.660, 51.320],
  ["M9", 122.460, 86.920],
  ["M9", 122.460, 88.520],
  ["M9", 122.460, 90.120],
  ["M9", 122.460, 91.720],
  ["M9", 122.460, 93.320],
  ["M9", 122.460, 94.920],
  ["M9", 122.460, 96.520],
  ["M9", 122.460, 98.120],
  ["M9", 122.460, 99.720],
  ["M9", 111.660, 86.920],
  ["M9", 111.660, 88.520],
  ["M9", 111.660, 90.120],
  ["M9", 111.660, 91.720],
  ["M9", 111.660, 93.320],
  ["M9", 111.660, 94.920],
  ["M9", 111.660, 96.520],
  ["M9", 111.660, 98.120],
  ["M9", 111.660, 99.720],
  ["M9", 111.660, 101.320],
  ["M9", 144.060, 11.920],
  ["M9", 144.060, 13.520],
  ["M9", 144.060, 15.120],
  ["M9", 144.060, 16.720],
  ["M9", 144.060, 18.320],
  ["M9", 144.060, 19.920],
  ["M9", 144.060, 21.520],
  ["M9", 144.060, 23.120],
  ["M9", 144.060, 24.720],
  ["M9", 133.260, 11.920],
  ["M9", 133.260, 13.520],
  ["M9", 133.260, 15.120],
  ["M9", 133.260, 16.720],
  ["M9", 133.260, 18.320],
  ["M9", 133.260, 19.920],
  ["M9", 133.260, 21.520],
  ["M9", 133.260, 23.120],
  ["M9", 133.260, 24.720],
  ["M9", 133.260, 26.320],
  ["M9", 144.060, 61.920],
  ["M9", 144.060, 63.520],
  ["M9", 144.060, 65.120],
  ["M9", 144.060, 66.720],
  ["M9", 144.060, 68.320],
  ["M9", 144.060, 69.920],
  ["M9", 144.060, 71.520],
  ["M9", 144.060, 73.120],
  ["M9", 144.060, 74.720],
  ["M9", 133.260, 61.920],
  ["M9", 133.260, 63.520],
  ["M9", 133.260, 65.120],
  ["M9", 133.260, 66.720],
  ["M9", 133.260, 68.320],
  ["M9", 133.260, 69.920],
  ["M9", 133.260, 71.520],
  ["M9", 133.260, 73.120],
  ["M9", 133.260, 74.720],
  ["M9", 133.260, 76.320],
  ["M9", 144.060, 111.920],
  ["M9", 144.060, 113.520],
  ["M9", 144.060, 115.120],
  ["M9", 144.060, 116.720],
  ["M9", 144.060, 118.320],
  ["M9", 144.060, 119.920],
  ["M9", 144.060, 121.520],
  ["M9", 144.060, 123.120],
  ["M9", 144.060, 124.720],
  ["M9", 133.260, 111.920],
  ["M9", 133.260, 113.520],
  ["M9", 133.260, 115.120],
  ["M9", 133.260, 116.720],
  ["M9", 133.260, 118.320],
  ["M9", 133.260, 119.920],
  ["M9", 133.260, 121.520],
  ["M9", 133.260, 123.120],
  ["M9", 133.260, 124.720],
  ["M9", 133.260, 126.320],
  ["M9", 165.660, 36.920],
  ["M9", 165.660, 38.520],
  ["M9", 165.660, 40.120],
  ["M9", 165.660, 41.720],
  ["M9", 165.660, 43.320],
  ["M9", 165.660, 44.920],
  ["M9", 165.660, 46.520],
  ["M9", 165.660, 48.120],
  ["M9", 165.660, 49.720],
  ["M9", 165.660, 51.320],
  ["M9", 165.660, 86.920],
  ["M9", 165.660, 88.520],
  ["M9", 165.660, 90.120],
  ["M9", 165.660, 91.720],
  ["M9", 165.660, 93.320],
  ["M9", 165.660, 94.920],
  ["M9", 165.660, 96.520],
  ["M9", 165.660, 98.120],
  ["M9", 165.660, 99.720],
  ["M9", 165.660, 101.320],
]

# PORT ENVIRONMENT

# Neighbouring blocks drive through a BUFx4 and present 4 fF, as the constraints state.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In shift mode the functional ports keep their functional budgets. The DMA and scaler budgets
# follow the vclk period and stand in each configuration's modes.
[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, the chains stitched after global placement and ordered by clock leaf once the clock tree is built"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["vclk_rst_n"]
to = ["u_vclk_reset_sync.stage1"]
modes = ["func"]
reason = "the vclk reset is an outside pin, synchronized by two vclk flip-flops; every flip-flop behind it resets synchronously"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1"]
modes = ["func"]
reason = "the cfg_clk reset is an outside pin, synchronized by two cfg_clk flip-flops; every flip-flop behind it resets synchronously"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset_sync.stage2", "u_vclk_reset_sync.stage2"]
modes = ["func"]
reason = "each side of the register crossings sees the other domain's reset through its own two-flop synchronizer and takes a cycle with both for a reset of both; under the reset rules of the integration notes (Resets) a reset of one domain alone is never taken for both, so it creates no transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_phase", "u_regs.commit_answer", "u_regs.status_phase", "u_regs.status_answer"]
reason = "commit and status handshakes: two-bit Gray phases that change one bit per step, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.set_q"]
to = ["u_regs.pending_set"]
reason = "vclk loads the configuration set only after the synchronized commit phase has changed; while a commit is outstanding the set changes only in a cfg_clk reset, vclk discards a copy taken within three of its cycles of seeing that reset, and the reset rules of the integration notes (Resets) make vclk see it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold"]
to = ["u_regs.status_copy"]
reason = "the status word is held on vclk until its transfer is answered; cfg_clk copies it only after the synchronized status phase has changed"
