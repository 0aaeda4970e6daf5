# Written by scripts/power_feeds.py from the M9 pins of views/l2pf.lef.
include = "signoff/l2pf.toml"

# Every M9 pin fed at points 50 um apart along it, for comparison with the bump feed.
[power]
sources.VDD = [["M9", 7.16, 3.15], ["M9", 7.16, 50], ["M9", 7.16, 100], ["M9", 7.16, 150], ["M9", 7.16, 200], ["M9", 13.16, 3.15], ["M9", 13.16, 50], ["M9", 13.16, 100], ["M9", 13.16, 150], ["M9", 13.16, 200], ["M9", 19.16, 3.15], ["M9", 19.16, 50], ["M9", 19.16, 100], ["M9", 19.16, 150], ["M9", 19.16, 200], ["M9", 25.16, 3.15], ["M9", 25.16, 50], ["M9", 25.16, 100], ["M9", 25.16, 150], ["M9", 25.16, 200], ["M9", 31.16, 3.15], ["M9", 31.16, 50], ["M9", 31.16, 100], ["M9", 31.16, 150], ["M9", 31.16, 200], ["M9", 37.16, 3.15], ["M9", 37.16, 50], ["M9", 37.16, 100], ["M9", 37.16, 150], ["M9", 37.16, 200], ["M9", 43.16, 3.15], ["M9", 43.16, 50], ["M9", 43.16, 100], ["M9", 43.16, 150], ["M9", 43.16, 200], ["M9", 49.16, 3.15], ["M9", 49.16, 50], ["M9", 49.16, 100], ["M9", 49.16, 150], ["M9", 49.16, 200], ["M9", 55.16, 3.15], ["M9", 55.16, 50], ["M9", 55.16, 100], ["M9", 55.16, 150], ["M9", 55.16, 200], ["M9", 61.16, 3.15], ["M9", 61.16, 50], ["M9", 61.16, 100], ["M9", 61.16, 150], ["M9", 61.16, 200], ["M9", 67.16, 3.15], ["M9", 67.16, 50], ["M9", 67.16, 100], ["M9", 67.16, 150], ["M9", 67.16, 200], ["M9", 73.16, 3.15], ["M9", 73.16, 50], ["M9", 73.16, 100], ["M9", 73.16, 150], ["M9", 73.16, 200], ["M9", 79.16, 3.15], ["M9", 79.16, 50], ["M9", 79.16, 100], ["M9", 79.16, 150], ["M9", 79.16, 200], ["M9", 85.16, 3.15], ["M9", 85.16, 50], ["M9", 85.16, 100], ["M9", 85.16, 150], ["M9", 85.16, 200], ["M9", 91.16, 3.15], ["M9", 91.16, 50], ["M9", 91.16, 100], ["M9", 91.16, 150], ["M9", 91.16, 200], ["M9", 97.16, 3.15], ["M9", 97.16, 50], ["M9", 97.16, 100], ["M9", 97.16, 150], ["M9", 97.16, 200], ["M9", 103.16, 3.15], ["M9", 103.16, 50], ["M9", 103.16, 100], ["M9", 103.16, 150], ["M9", 103.16, 200], ["M9", 109.16, 3.15], ["M9", 109.16, 50], ["M9", 109.16, 100], ["M9", 109.16, 150], ["M9", 109.16, 200], ["M9", 115.16, 3.15], ["M9", 115.16, 50], ["M9", 115.16, 100], ["M9", 115.16, 150], ["M9", 115.16, 200], ["M9", 121.16, 3.15], ["M9", 121.16, 50], ["M9", 121.16, 100], ["M9", 121.16, 150], ["M9", 121.16, 200]]
sources.VSS = [["M9", 4.16, 3.15], ["M9", 4.16, 50], ["M9", 4.16, 100], ["M9", 4.16, 150], ["M9", 4.16, 200], ["M9", 10.16, 3.15], ["M9", 10.16, 50], ["M9", 10.16, 100], ["M9", 10.16, 150], ["M9", 10.16, 200], ["M9", 16.16, 3.15], ["M9", 16.16, 50], ["M9", 16.16, 100], ["M9", 16.16, 150], ["M9", 16.16, 200], ["M9", 22.16, 3.15], ["M9", 22.16, 50], ["M9", 22.16, 100], ["M9", 22.16, 150], ["M9", 22.16, 200], ["M9", 28.16, 3.15], ["M9", 28.16, 50], ["M9", 28.16, 100], ["M9", 28.16, 150], ["M9", 28.16, 200], ["M9", 34.16, 3.15], ["M9", 34.16, 50], ["M9", 34.16, 100], ["M9", 34.16, 150], ["M9", 34.16, 200], ["M9", 40.16, 3.15], ["M9", 40.16, 50], ["M9", 40.16, 100], ["M9", 40.16, 150], ["M9", 40.16, 200], ["M9", 46.16, 3.15], ["M9", 46.16, 50], ["M9", 46.16, 100], ["M9", 46.16, 150], ["M9", 46.16, 200], ["M9", 52.16, 3.15], ["M9", 52.16, 50], ["M9", 52.16, 100], ["M9", 52.16, 150], ["M9", 52.16, 200], ["M9", 58.16, 3.15], ["M9", 58.16, 50], ["M9", 58.16, 100], ["M9", 58.16, 150], ["M9", 58.16, 200], ["M9", 64.16, 3.15], ["M9", 64.16, 50], ["M9", 64.16, 100], ["M9", 64.16, 150], ["M9", 64.16, 200], ["M9", 70.16, 3.15], ["M9", 70.16, 50], ["M9", 70.16, 100], ["M9", 70.16, 150], ["M9", 70.16, 200], ["M9", 76.16, 3.15], ["M9", 76.16, 50], ["M9", 76.16, 100], ["M9", 76.16, 150], ["M9", 76.16, 200], ["M9", 82.16, 3.15], ["M9", 82.16, 50], ["M9", 82.16, 100], ["M9", 82.16, 150], ["M9", 82.16, 200], ["M9", 88.16, 3.15], ["M9", 88.16, 50], ["M9", 88.16, 100], ["M9", 88.16, 150], ["M9", 88.16, 200], ["M9", 94.16, 3.15], ["M9", 94.16, 50], ["M9", 94.16, 100], ["M9", 94.16, 150], ["M9", 94.16, 200], ["M9", 100.16, 3.15], ["M9", 100.16, 50], ["M9", 100.16, 100], ["M9", 100.16, 150], ["M9", 100.16, 200], ["M9", 106.16, 3.15], ["M9", 106.16, 50], ["M9", 106.16, 100], ["M9", 106.16, 150], ["M9", 106.16, 200], ["M9", 112.16, 3.15], ["M9", 112.16, 50], ["M9", 112.16, 100], ["M9", 112.16, 150], ["M9", 112.16, 200], ["M9", 118.16, 3.15], ["M9", 118.16, 50], ["M9", 118.16, 100], ["M9", 118.16, 150], ["M9", 118.16, 200], ["M9", 124.16, 3.15], ["M9", 124.16, 50], ["M9", 124.16, 100], ["M9", 124.16, 150], ["M9", 124.16, 200]]
