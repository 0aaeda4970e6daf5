# Written by scripts/power_feeds.py from the M9 pins of views/l2pf.lef.
include = "signoff/l2pf.toml"

# Bumps 50 um apart for each rail, the VSS array offset by half a pitch in both
# directions. Each bump is a 16 um square pad that joins every M9 pin of its rail
# whose centre lies under it, fed at points one pin width apart over the pad.
[power]
sources.VDD = [
  # bump at (25, 25)
  ["M9", 19.16, 18], ["M9", 19.16, 20], ["M9", 19.16, 22], ["M9", 19.16, 24], ["M9", 19.16, 26], ["M9", 19.16, 28], ["M9", 19.16, 30], ["M9", 19.16, 32], ["M9", 25.16, 18], ["M9", 25.16, 20], ["M9", 25.16, 22], ["M9", 25.16, 24], ["M9", 25.16, 26], ["M9", 25.16, 28], ["M9", 25.16, 30], ["M9", 25.16, 32], ["M9", 31.16, 18], ["M9", 31.16, 20], ["M9", 31.16, 22], ["M9", 31.16, 24], ["M9", 31.16, 26], ["M9", 31.16, 28], ["M9", 31.16, 30], ["M9", 31.16, 32],
  # bump at (25, 75)
  ["M9", 19.16, 68], ["M9", 19.16, 70], ["M9", 19.16, 72], ["M9", 19.16, 74], ["M9", 19.16, 76], ["M9", 19.16, 78], ["M9", 19.16, 80], ["M9", 19.16, 82], ["M9", 25.16, 68], ["M9", 25.16, 70], ["M9", 25.16, 72], ["M9", 25.16, 74], ["M9", 25.16, 76], ["M9", 25.16, 78], ["M9", 25.16, 80], ["M9", 25.16, 82], ["M9", 31.16, 68], ["M9", 31.16, 70], ["M9", 31.16, 72], ["M9", 31.16, 74], ["M9", 31.16, 76], ["M9", 31.16, 78], ["M9", 31.16, 80], ["M9", 31.16, 82],
  # bump at (25, 125)
  ["M9", 19.16, 118], ["M9", 19.16, 120], ["M9", 19.16, 122], ["M9", 19.16, 124], ["M9", 19.16, 126], ["M9", 19.16, 128], ["M9", 19.16, 130], ["M9", 19.16, 132], ["M9", 25.16, 118], ["M9", 25.16, 120], ["M9", 25.16, 122], ["M9", 25.16, 124], ["M9", 25.16, 126], ["M9", 25.16, 128], ["M9", 25.16, 130], ["M9", 25.16, 132], ["M9", 31.16, 118], ["M9", 31.16, 120], ["M9", 31.16, 122], ["M9", 31.16, 124], ["M9", 31.16, 126], ["M9", 31.16, 128], ["M9", 31.16, 130], ["M9", 31.16, 132],
  # bump at (25, 175)
  ["M9", 19.16, 168], ["M9", 19.16, 170], ["M9", 19.16, 172], ["M9", 19.16, 174], ["M9", 19.16, 176], ["M9", 19.16, 178], ["M9", 19.16, 180], ["M9", 19.16, 182], ["M9", 25.16, 168], ["M9", 25.16, 170], ["M9", 25.16, 172], ["M9", 25.16, 174], ["M9", 25.16, 176], ["M9", 25.16, 178], ["M9", 25.16, 180], ["M9", 25.16, 182], ["M9", 31.16, 168], ["M9", 31.16, 170], ["M9", 31.16, 172], ["M9", 31.16, 174], ["M9", 31.16, 176], ["M9", 31.16, 178], ["M9", 31.16, 180], ["M9", 31.16, 182],
  # bump at (75, 25)
  ["M9", 67.16, 18], ["M9", 67.16, 20], ["M9", 67.16, 22], ["M9", 67.16, 24], ["M9", 67.16, 26], ["M9", 67.16, 28], ["M9", 67.16, 30], ["M9", 67.16, 32], ["M9", 73.16, 18], ["M9", 73.16, 20], ["M9", 73.16, 22], ["M9", 73.16, 24], ["M9", 73.16, 26], ["M9", 73.16, 28], ["M9", 73.16, 30], ["M9", 73.16, 32], ["M9", 79.16, 18], ["M9", 79.16, 20], ["M9", 79.16, 22], ["M9", 79.16, 24], ["M9", 79.16, 26], ["M9", 79.16, 28], ["M9", 79.16, 30], ["M9", 79.16, 32],
  # bump at (75, 75)
  ["M9", 67.16, 68], ["M9", 67.16, 70], ["M9", 67.16, 72], ["M9", 67.16, 74], ["M9", 67.16, 76], ["M9", 67.16, 78], ["M9", 67.16, 80], ["M9", 67.16, 82], ["M9", 73.16, 68], ["M9", 73.16, 70], ["M9", 73.16, 72], ["M9", 73.16, 74], ["M9", 73.16, 76], ["M9", 73.16, 78], ["M9", 73.16, 80], ["M9", 73.16, 82], ["M9", 79.16, 68], ["M9", 79.16, 70], ["M9", 79.16, 72], ["M9", 79.16, 74], ["M9", 79.16, 76], ["M9", 79.16, 78], ["M9", 79.16, 80], ["M9", 79.16, 82],
  # bump at (75, 125)
  ["M9", 67.16, 118], ["M9", 67.16, 120], ["M9", 67.16, 122], ["M9", 67.16, 124], ["M9", 67.16, 126], ["M9", 67.16, 128], ["M9", 67.16, 130], ["M9", 67.16, 132], ["M9", 73.16, 118], ["M9", 73.16, 120], ["M9", 73.16, 122], ["M9", 73.16, 124], ["M9", 73.16, 126], ["M9", 73.16, 128], ["M9", 73.16, 130], ["M9", 73.16, 132], ["M9", 79.16, 118], ["M9", 79.16, 120], ["M9", 79.16, 122], ["M9", 79.16, 124], ["M9", 79.16, 126], ["M9", 79.16, 128], ["M9", 79.16, 130], ["M9", 79.16, 132],
  # bump at (75, 175)
  ["M9", 67.16, 168], ["M9", 67.16, 170], ["M9", 67.16, 172], ["M9", 67.16, 174], ["M9", 67.16, 176], ["M9", 67.16, 178], ["M9", 67.16, 180], ["M9", 67.16, 182], ["M9", 73.16, 168], ["M9", 73.16, 170], ["M9", 73.16, 172], ["M9", 73.16, 174], ["M9", 73.16, 176], ["M9", 73.16, 178], ["M9", 73.16, 180], ["M9", 73.16, 182], ["M9", 79.16, 168], ["M9", 79.16, 170], ["M9", 79.16, 172], ["M9", 79.16, 174], ["M9", 79.16, 176], ["M9", 79.16, 178], ["M9", 79.16, 180], ["M9", 79.16, 182],
  # bump at (125, 25)
  ["M9", 121.16, 18], ["M9", 121.16, 20], ["M9", 121.16, 22], ["M9", 121.16, 24], ["M9", 121.16, 26], ["M9", 121.16, 28], ["M9", 121.16, 30], ["M9", 121.16, 32],
  # bump at (125, 75)
  ["M9", 121.16, 68], ["M9", 121.16, 70], ["M9", 121.16, 72], ["M9", 121.16, 74], ["M9", 121.16, 76], ["M9", 121.16, 78], ["M9", 121.16, 80], ["M9", 121.16, 82],
  # bump at (125, 125)
  ["M9", 121.16, 118], ["M9", 121.16, 120], ["M9", 121.16, 122], ["M9", 121.16, 124], ["M9", 121.16, 126], ["M9", 121.16, 128], ["M9", 121.16, 130], ["M9", 121.16, 132],
  # bump at (125, 175)
  ["M9", 121.16, 168], ["M9", 121.16, 170], ["M9", 121.16, 172], ["M9", 121.16, 174], ["M9", 121.16, 176], ["M9", 121.16, 178], ["M9", 121.16, 180], ["M9", 121.16, 182]
]
sources.VSS = [
  # bump at (0, 0)
  ["M9", 4.16, 3.15], ["M9", 4.16, 5.15], ["M9", 4.16, 7],
  # bump at (0, 50)
  ["M9", 4.16, 43], ["M9", 4.16, 45], ["M9", 4.16, 47], ["M9", 4.16, 49], ["M9", 4.16, 51], ["M9", 4.16, 53], ["M9", 4.16, 55], ["M9", 4.16, 57],
  # bump at (0, 100)
  ["M9", 4.16, 93], ["M9", 4.16, 95], ["M9", 4.16, 97], ["M9", 4.16, 99], ["M9", 4.16, 101], ["M9", 4.16, 103], ["M9", 4.16, 105], ["M9", 4.16, 107],
  # bump at (0, 150)
  ["M9", 4.16, 143], ["M9", 4.16, 145], ["M9", 4.16, 147], ["M9", 4.16, 149], ["M9", 4.16, 151], ["M9", 4.16, 153], ["M9", 4.16, 155], ["M9", 4.16, 157],
  # bump at (0, 200)
  ["M9", 4.16, 193], ["M9", 4.16, 195], ["M9", 4.16, 197], ["M9", 4.16, 199], ["M9", 4.16, 200.16],
  # bump at (50, 0)
  ["M9", 46.16, 3.15], ["M9", 46.16, 5.15], ["M9", 46.16, 7], ["M9", 52.16, 3.15], ["M9", 52.16, 5.15], ["M9", 52.16, 7],
  # bump at (50, 50)
  ["M9", 46.16, 43], ["M9", 46.16, 45], ["M9", 46.16, 47], ["M9", 46.16, 49], ["M9", 46.16, 51], ["M9", 46.16, 53], ["M9", 46.16, 55], ["M9", 46.16, 57], ["M9", 52.16, 43], ["M9", 52.16, 45], ["M9", 52.16, 47], ["M9", 52.16, 49], ["M9", 52.16, 51], ["M9", 52.16, 53], ["M9", 52.16, 55], ["M9", 52.16, 57],
  # bump at (50, 100)
  ["M9", 46.16, 93], ["M9", 46.16, 95], ["M9", 46.16, 97], ["M9", 46.16, 99], ["M9", 46.16, 101], ["M9", 46.16, 103], ["M9", 46.16, 105], ["M9", 46.16, 107], ["M9", 52.16, 93], ["M9", 52.16, 95], ["M9", 52.16, 97], ["M9", 52.16, 99], ["M9", 52.16, 101], ["M9", 52.16, 103], ["M9", 52.16, 105], ["M9", 52.16, 107],
  # bump at (50, 150)
  ["M9", 46.16, 143], ["M9", 46.16, 145], ["M9", 46.16, 147], ["M9", 46.16, 149], ["M9", 46.16, 151], ["M9", 46.16, 153], ["M9", 46.16, 155], ["M9", 46.16, 157], ["M9", 52.16, 143], ["M9", 52.16, 145], ["M9", 52.16, 147], ["M9", 52.16, 149], ["M9", 52.16, 151], ["M9", 52.16, 153], ["M9", 52.16, 155], ["M9", 52.16, 157],
  # bump at (50, 200)
  ["M9", 46.16, 193], ["M9", 46.16, 195], ["M9", 46.16, 197], ["M9", 46.16, 199], ["M9", 46.16, 200.16], ["M9", 52.16, 193], ["M9", 52.16, 195], ["M9", 52.16, 197], ["M9", 52.16, 199], ["M9", 52.16, 200.16],
  # bump at (100, 0)
  ["M9", 94.16, 3.15], ["M9", 94.16, 5.15], ["M9", 94.16, 7], ["M9", 100.16, 3.15], ["M9", 100.16, 5.15], ["M9", 100.16, 7], ["M9", 106.16, 3.15], ["M9", 106.16, 5.15], ["M9", 106.16, 7],
  # bump at (100, 50)
  ["M9", 94.16, 43], ["M9", 94.16, 45], ["M9", 94.16, 47], ["M9", 94.16, 49], ["M9", 94.16, 51], ["M9", 94.16, 53], ["M9", 94.16, 55], ["M9", 94.16, 57], ["M9", 100.16, 43], ["M9", 100.16, 45], ["M9", 100.16, 47], ["M9", 100.16, 49], ["M9", 100.16, 51], ["M9", 100.16, 53], ["M9", 100.16, 55], ["M9", 100.16, 57], ["M9", 106.16, 43], ["M9", 106.16, 45], ["M9", 106.16, 47], ["M9", 106.16, 49], ["M9", 106.16, 51], ["M9", 106.16, 53], ["M9", 106.16, 55], ["M9", 106.16, 57],
  # bump at (100, 100)
  ["M9", 94.16, 93], ["M9", 94.16, 95], ["M9", 94.16, 97], ["M9", 94.16, 99], ["M9", 94.16, 101], ["M9", 94.16, 103], ["M9", 94.16, 105], ["M9", 94.16, 107], ["M9", 100.16, 93], ["M9", 100.16, 95], ["M9", 100.16, 97], ["M9", 100.16, 99], ["M9", 100.16, 101], ["M9", 100.16, 103], ["M9", 100.16, 105], ["M9", 100.16, 107], ["M9", 106.16, 93], ["M9", 106.16, 95], ["M9", 106.16, 97], ["M9", 106.16, 99], ["M9", 106.16, 101], ["M9", 106.16, 103], ["M9", 106.16, 105], ["M9", 106.16, 107],
  # bump at (100, 150)
  ["M9", 94.16, 143], ["M9", 94.16, 145], ["M9", 94.16, 147], ["M9", 94.16, 149], ["M9", 94.16, 151], ["M9", 94.16, 153], ["M9", 94.16, 155], ["M9", 94.16, 157], ["M9", 100.16, 143], ["M9", 100.16, 145], ["M9", 100.16, 147], ["M9", 100.16, 149], ["M9", 100.16, 151], ["M9", 100.16, 153], ["M9", 100.16, 155], ["M9", 100.16, 157], ["M9", 106.16, 143], ["M9", 106.16, 145], ["M9", 106.16, 147], ["M9", 106.16, 149], ["M9", 106.16, 151], ["M9", 106.16, 153], ["M9", 106.16, 155], ["M9", 106.16, 157],
  # bump at (100, 200)
  ["M9", 94.16, 193], ["M9", 94.16, 195], ["M9", 94.16, 197], ["M9", 94.16, 199], ["M9", 94.16, 200.16], ["M9", 100.16, 193], ["M9", 100.16, 195], ["M9", 100.16, 197], ["M9", 100.16, 199], ["M9", 100.16, 200.16], ["M9", 106.16, 193], ["M9", 106.16, 195], ["M9", 106.16, 197], ["M9", 106.16, 199], ["M9", 106.16, 200.16]
]
