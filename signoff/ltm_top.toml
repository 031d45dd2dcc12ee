include = "signoff/ltm_top.limits.toml"
design = "designs/ltm_top.json"
patience = 3

[files]
synth = "build/ltm_top/synth.v"
odb = "build/ltm_top/final.odb"
gds = "build/ltm_top/final.gds"

# POWER
# The chip's bump array over the block, as feed points on the M9 straps under each 16 um pad. The lists
# are the output of scripts/ir_bumps.py, pasted unchanged.
[power]
sources.VDD = [
  # bump at (32.320, 35.112)
  ["M9", 28.520, 28.112], ["M9", 28.520, 30.112], ["M9", 28.520, 32.112], ["M9", 28.520, 34.112], ["M9", 28.520, 36.112], ["M9", 28.520, 38.112], ["M9", 28.520, 40.112], ["M9", 28.520, 42.112],
  ["M9", 30.720, 28.112], ["M9", 30.720, 30.112], ["M9", 30.720, 32.112], ["M9", 30.720, 34.112], ["M9", 30.720, 36.112], ["M9", 30.720, 38.112], ["M9", 30.720, 40.112], ["M9", 30.720, 42.112],
  ["M9", 39.270, 28.112], ["M9", 39.270, 30.112], ["M9", 39.270, 32.112], ["M9", 39.270, 34.112], ["M9", 39.270, 36.112], ["M9", 39.270, 38.112], ["M9", 39.270, 40.112], ["M9", 39.270, 42.112],
  # bump at (32.320, 143.112)
  ["M9", 28.520, 136.112], ["M9", 28.520, 138.112], ["M9", 28.520, 140.112], ["M9", 28.520, 142.112], ["M9", 28.520, 144.112], ["M9", 28.520, 146.112], ["M9", 28.520, 148.112], ["M9", 28.520, 150.112],
  ["M9", 30.720, 136.112], ["M9", 30.720, 138.112], ["M9", 30.720, 140.112], ["M9", 30.720, 142.112], ["M9", 30.720, 144.112], ["M9", 30.720, 146.112], ["M9", 30.720, 148.112], ["M9", 30.720, 150.112],
  ["M9", 39.270, 136.112], ["M9", 39.270, 138.112], ["M9", 39.270, 140.112], ["M9", 39.270, 142.112], ["M9", 39.270, 144.112], ["M9", 39.270, 146.112], ["M9", 39.270, 148.112], ["M9", 39.270, 150.112],
  # bump at (32.320, 251.112)
  ["M9", 28.520, 244.112], ["M9", 28.520, 246.112], ["M9", 28.520, 248.112], ["M9", 28.520, 250.112], ["M9", 28.520, 252.112], ["M9", 28.520, 254.112], ["M9", 28.520, 256.112], ["M9", 28.520, 258.112],
  ["M9", 30.720, 244.112], ["M9", 30.720, 246.112], ["M9", 30.720, 248.112], ["M9", 30.720, 250.112], ["M9", 30.720, 252.112], ["M9", 30.720, 254.112], ["M9", 30.720, 256.112], ["M9", 30.720, 258.112],
  ["M9", 39.270, 244.112], ["M9", 39.270, 246.112], ["M9", 39.270, 248.112], ["M9", 39.270, 250.112], ["M9", 39.270, 252.112], ["M9", 39.270, 254.112], ["M9", 39.270, 256.112], ["M9", 39.270, 258.112],
  # bump at (32.320, 359.112)
  ["M9", 28.520, 352.112], ["M9", 28.520, 354.112], ["M9", 28.520, 356.112], ["M9", 28.520, 358.112], ["M9", 28.520, 360.112], ["M9", 28.520, 362.112], ["M9", 28.520, 364.112], ["M9", 28.520, 366.112],
  ["M9", 30.720, 352.112], ["M9", 30.720, 354.112], ["M9", 30.720, 356.112], ["M9", 30.720, 358.112], ["M9", 30.720, 360.112], ["M9", 30.720, 362.112], ["M9", 30.720, 364.112], ["M9", 30.720, 366.112],
  ["M9", 39.270, 352.112], ["M9", 39.270, 354.112], ["M9", 39.270, 356.112], ["M9", 39.270, 358.112], ["M9", 39.270, 360.112], ["M9", 39.270, 362.112], ["M9", 39.270, 364.112], ["M9", 39.270, 366.112],
  # bump at (32.320, 467.112)
  ["M9", 28.520, 460.112], ["M9", 28.520, 462.112], ["M9", 28.520, 464.112], ["M9", 28.520, 466.112], ["M9", 28.520, 468.112], ["M9", 28.520, 470.112], ["M9", 28.520, 472.112], ["M9", 28.520, 474.112],
  ["M9", 30.720, 460.112], ["M9", 30.720, 462.112], ["M9", 30.720, 464.112], ["M9", 30.720, 466.112], ["M9", 30.720, 468.112], ["M9", 30.720, 470.112], ["M9", 30.720, 472.112], ["M9", 30.720, 474.112],
  ["M9", 39.270, 460.112], ["M9", 39.270, 462.112], ["M9", 39.270, 464.112], ["M9", 39.270, 466.112], ["M9", 39.270, 468.112], ["M9", 39.270, 470.112], ["M9", 39.270, 472.112], ["M9", 39.270, 474.112],
  # bump at (86.320, 89.112)
  ["M9", 82.520, 82.112], ["M9", 82.520, 84.112], ["M9", 82.520, 86.112], ["M9", 82.520, 88.112], ["M9", 82.520, 90.112], ["M9", 82.520, 92.112], ["M9", 82.520, 94.112], ["M9", 82.520, 96.112],
  ["M9", 84.720, 82.112], ["M9", 84.720, 84.112], ["M9", 84.720, 86.112], ["M9", 84.720, 88.112], ["M9", 84.720, 90.112], ["M9", 84.720, 92.112], ["M9", 84.720, 94.112], ["M9", 84.720, 96.112],
  ["M9", 93.270, 82.112], ["M9", 93.270, 84.112], ["M9", 93.270, 86.112], ["M9", 93.270, 88.112], ["M9", 93.270, 90.112], ["M9", 93.270, 92.112], ["M9", 93.270, 94.112], ["M9", 93.270, 96.112],
  # bump at (86.320, 197.112)
  ["M9", 82.520, 190.112], ["M9", 82.520, 192.112], ["M9", 82.520, 194.112], ["M9", 82.520, 196.112], ["M9", 82.520, 198.112], ["M9", 82.520, 200.112], ["M9", 82.520, 202.112], ["M9", 82.520, 204.112],
  ["M9", 84.720, 190.112], ["M9", 84.720, 192.112], ["M9", 84.720, 194.112], ["M9", 84.720, 196.112], ["M9", 84.720, 198.112], ["M9", 84.720, 200.112], ["M9", 84.720, 202.112], ["M9", 84.720, 204.112],
  ["M9", 93.270, 190.112], ["M9", 93.270, 192.112], ["M9", 93.270, 194.112], ["M9", 93.270, 196.112], ["M9", 93.270, 198.112], ["M9", 93.270, 200.112], ["M9", 93.270, 202.112], ["M9", 93.270, 204.112],
  # bump at (86.320, 305.112)
  ["M9", 82.520, 298.112], ["M9", 82.520, 300.112], ["M9", 82.520, 302.112], ["M9", 82.520, 304.112], ["M9", 82.520, 306.112], ["M9", 82.520, 308.112], ["M9", 82.520, 310.112], ["M9", 82.520, 312.112],
  ["M9", 84.720, 298.112], ["M9", 84.720, 300.112], ["M9", 84.720, 302.112], ["M9", 84.720, 304.112], ["M9", 84.720, 306.112], ["M9", 84.720, 308.112], ["M9", 84.720, 310.112], ["M9", 84.720, 312.112],
  ["M9", 93.270, 298.112], ["M9", 93.270, 300.112], ["M9", 93.270, 302.112], ["M9", 93.270, 304.112], ["M9", 93.270, 306.112], ["M9", 93.270, 308.112], ["M9", 93.270, 310.112], ["M9", 93.270, 312.112],
  # bump at (86.320, 413.112)
  ["M9", 82.520, 406.112], ["M9", 82.520, 408.112], ["M9", 82.520, 410.112], ["M9", 82.520, 412.112], ["M9", 82.520, 414.112], ["M9", 82.520, 416.112], ["M9", 82.520, 418.112], ["M9", 82.520, 420.112],
  ["M9", 84.720, 406.112], ["M9", 84.720, 408.112], ["M9", 84.720, 410.112], ["M9", 84.720, 412.112], ["M9", 84.720, 414.112], ["M9", 84.720, 416.112], ["M9", 84.720, 418.112], ["M9", 84.720, 420.112],
  ["M9", 93.270, 406.112], ["M9", 93.270, 408.112], ["M9", 93.270, 410.112], ["M9", 93.270, 412.112], ["M9", 93.270, 414.112], ["M9", 93.270, 416.112], ["M9", 93.270, 418.112], ["M9", 93.270, 420.112],
  # bump at (86.320, 521.112)
  ["M9", 82.520, 514.112], ["M9", 82.520, 516.112], ["M9", 82.520, 518.112], ["M9", 82.520, 520.112], ["M9", 82.520, 522.112], ["M9", 82.520, 524.112], ["M9", 82.520, 526.112], ["M9", 82.520, 528.112],
  ["M9", 84.720, 514.112], ["M9", 84.720, 516.112], ["M9", 84.720, 518.112], ["M9", 84.720, 520.112], ["M9", 84.720, 522.112], ["M9", 84.720, 524.112], ["M9", 84.720, 526.112], ["M9", 84.720, 528.112],
  ["M9", 93.270, 514.112], ["M9", 93.270, 516.112], ["M9", 93.270, 518.112], ["M9", 93.270, 520.112], ["M9", 93.270, 522.112], ["M9", 93.270, 524.112], ["M9", 93.270, 526.112], ["M9", 93.270, 528.112],
  # bump at (140.320, 35.112)
  ["M9", 136.520, 28.112], ["M9", 136.520, 30.112], ["M9", 136.520, 32.112], ["M9", 136.520, 34.112], ["M9", 136.520, 36.112], ["M9", 136.520, 38.112], ["M9", 136.520, 40.112], ["M9", 136.520, 42.112],
  ["M9", 138.720, 28.112], ["M9", 138.720, 30.112], ["M9", 138.720, 32.112], ["M9", 138.720, 34.112], ["M9", 138.720, 36.112], ["M9", 138.720, 38.112], ["M9", 138.720, 40.112], ["M9", 138.720, 42.112],
  ["M9", 147.270, 28.112], ["M9", 147.270, 30.112], ["M9", 147.270, 32.112], ["M9", 147.270, 34.112], ["M9", 147.270, 36.112], ["M9", 147.270, 38.112], ["M9", 147.270, 40.112], ["M9", 147.270, 42.112],
  # bump at (140.320, 143.112)
  ["M9", 136.520, 136.112], ["M9", 136.520, 138.112], ["M9", 136.520, 140.112], ["M9", 136.520, 142.112], ["M9", 136.520, 144.112], ["M9", 136.520, 146.112], ["M9", 136.520, 148.112], ["M9", 136.520, 150.112],
  ["M9", 138.720, 136.112], ["M9", 138.720, 138.112], ["M9", 138.720, 140.112], ["M9", 138.720, 142.112], ["M9", 138.720, 144.112], ["M9", 138.720, 146.112], ["M9", 138.720, 148.112], ["M9", 138.720, 150.112],
  ["M9", 147.270, 136.112], ["M9", 147.270, 138.112], ["M9", 147.270, 140.112], ["M9", 147.270, 142.112], ["M9", 147.270, 144.112], ["M9", 147.270, 146.112], ["M9", 147.270, 148.112], ["M9", 147.270, 150.112],
  # bump at (140.320, 251.112)
  ["M9", 136.520, 244.112], ["M9", 136.520, 246.112], ["M9", 136.520, 248.112], ["M9", 136.520, 250.112], ["M9", 136.520, 252.112], ["M9", 136.520, 254.112], ["M9", 136.520, 256.112], ["M9", 136.520, 258.112],
  ["M9", 138.720, 244.112], ["M9", 138.720, 246.112], ["M9", 138.720, 248.112], ["M9", 138.720, 250.112], ["M9", 138.720, 252.112], ["M9", 138.720, 254.112], ["M9", 138.720, 256.112], ["M9", 138.720, 258.112],
  ["M9", 147.270, 244.112], ["M9", 147.270, 246.112], ["M9", 147.270, 248.112], ["M9", 147.270, 250.112], ["M9", 147.270, 252.112], ["M9", 147.270, 254.112], ["M9", 147.270, 256.112], ["M9", 147.270, 258.112],
  # bump at (140.320, 359.112)
  ["M9", 136.520, 352.112], ["M9", 136.520, 354.112], ["M9", 136.520, 356.112], ["M9", 136.520, 358.112], ["M9", 136.520, 360.112], ["M9", 136.520, 362.112], ["M9", 136.520, 364.112], ["M9", 136.520, 366.112],
  ["M9", 138.720, 352.112], ["M9", 138.720, 354.112], ["M9", 138.720, 356.112], ["M9", 138.720, 358.112], ["M9", 138.720, 360.112], ["M9", 138.720, 362.112], ["M9", 138.720, 364.112], ["M9", 138.720, 366.112],
  ["M9", 147.270, 352.112], ["M9", 147.270, 354.112], ["M9", 147.270, 356.112], ["M9", 147.270, 358.112], ["M9", 147.270, 360.112], ["M9", 147.270, 362.112], ["M9", 147.270, 364.112], ["M9", 147.270, 366.112],
  # bump at (140.320, 467.112)
  ["M9", 136.520, 460.112], ["M9", 136.520, 462.112], ["M9", 136.520, 464.112], ["M9", 136.520, 466.112], ["M9", 136.520, 468.112], ["M9", 136.520, 470.112], ["M9", 136.520, 472.112], ["M9", 136.520, 474.112],
  ["M9", 138.720, 460.112], ["M9", 138.720, 462.112], ["M9", 138.720, 464.112], ["M9", 138.720, 466.112], ["M9", 138.720, 468.112], ["M9", 138.720, 470.112], ["M9", 138.720, 472.112], ["M9", 138.720, 474.112],
  ["M9", 147.270, 460.112], ["M9", 147.270, 462.112], ["M9", 147.270, 464.112], ["M9", 147.270, 466.112], ["M9", 147.270, 468.112], ["M9", 147.270, 470.112], ["M9", 147.270, 472.112], ["M9", 147.270, 474.112],
  # bump at (194.320, 89.112)
  ["M9", 190.520, 82.112], ["M9", 190.520, 84.112], ["M9", 190.520, 86.112], ["M9", 190.520, 88.112], ["M9", 190.520, 90.112], ["M9", 190.520, 92.112], ["M9", 190.520, 94.112], ["M9", 190.520, 96.112],
  ["M9", 192.720, 82.112], ["M9", 192.720, 84.112], ["M9", 192.720, 86.112], ["M9", 192.720, 88.112], ["M9", 192.720, 90.112], ["M9", 192.720, 92.112], ["M9", 192.720, 94.112], ["M9", 192.720, 96.112],
  ["M9", 201.270, 82.112], ["M9", 201.270, 84.112], ["M9", 201.270, 86.112], ["M9", 201.270, 88.112], ["M9", 201.270, 90.112], ["M9", 201.270, 92.112], ["M9", 201.270, 94.112], ["M9", 201.270, 96.112],
  # bump at (194.320, 197.112)
  ["M9", 190.520, 190.112], ["M9", 190.520, 192.112], ["M9", 190.520, 194.112], ["M9", 190.520, 196.112], ["M9", 190.520, 198.112], ["M9", 190.520, 200.112], ["M9", 190.520, 202.112], ["M9", 190.520, 204.112],
  ["M9", 192.720, 190.112], ["M9", 192.720, 192.112], ["M9", 192.720, 194.112], ["M9", 192.720, 196.112], ["M9", 192.720, 198.112], ["M9", 192.720, 200.112], ["M9", 192.720, 202.112], ["M9", 192.720, 204.112],
  ["M9", 201.270, 190.112], ["M9", 201.270, 192.112], ["M9", 201.270, 194.112], ["M9", 201.270, 196.112], ["M9", 201.270, 198.112], ["M9", 201.270, 200.112], ["M9", 201.270, 202.112], ["M9", 201.270, 204.112],
  # bump at (194.320, 305.112)
  ["M9", 190.520, 298.112], ["M9", 190.520, 300.112], ["M9", 190.520, 302.112], ["M9", 190.520, 304.112], ["M9", 190.520, 306.112], ["M9", 190.520, 308.112], ["M9", 190.520, 310.112], ["M9", 190.520, 312.112],
  ["M9", 192.720, 298.112], ["M9", 192.720, 300.112], ["M9", 192.720, 302.112], ["M9", 192.720, 304.112], ["M9", 192.720, 306.112], ["M9", 192.720, 308.112], ["M9", 192.720, 310.112], ["M9", 192.720, 312.112],
  ["M9", 201.270, 298.112], ["M9", 201.270, 300.112], ["M9", 201.270, 302.112], ["M9", 201.270, 304.112], ["M9", 201.270, 306.112], ["M9", 201.270, 308.112], ["M9", 201.270, 310.112], ["M9", 201.270, 312.112],
  # bump at (194.320, 413.112)
  ["M9", 190.520, 406.112], ["M9", 190.520, 408.112], ["M9", 190.520, 410.112], ["M9", 190.520, 412.112], ["M9", 190.520, 414.112], ["M9", 190.520, 416.112], ["M9", 190.520, 418.112], ["M9", 190.520, 420.112],
  ["M9", 192.720, 406.112], ["M9", 192.720, 408.112], ["M9", 192.720, 410.112], ["M9", 192.720, 412.112], ["M9", 192.720, 414.112], ["M9", 192.720, 416.112], ["M9", 192.720, 418.112], ["M9", 192.720, 420.112],
  ["M9", 201.270, 406.112], ["M9", 201.270, 408.112], ["M9", 201.270, 410.112], ["M9", 201.270, 412.112], ["M9", 201.270, 414.112], ["M9", 201.270, 416.112], ["M9", 201.270, 418.112], ["M9", 201.270, 420.112],
  # bump at (194.320, 521.112)
  ["M9", 190.520, 514.112], ["M9", 190.520, 516.112], ["M9", 190.520, 518.112], ["M9", 190.520, 520.112], ["M9", 190.520, 522.112], ["M9", 190.520, 524.112], ["M9", 190.520, 526.112], ["M9", 190.520, 528.112],
  ["M9", 192.720, 514.112], ["M9", 192.720, 516.112], ["M9", 192.720, 518.112], ["M9", 192.720, 520.112], ["M9", 192.720, 522.112], ["M9", 192.720, 524.112], ["M9", 192.720, 526.112], ["M9", 192.720, 528.112],
  ["M9", 201.270, 514.112], ["M9", 201.270, 516.112], ["M9", 201.270, 518.112], ["M9", 201.270, 520.112], ["M9", 201.270, 522.112], ["M9", 201.270, 524.112], ["M9", 201.270, 526.112], ["M9", 201.270, 528.112],
  # bump at (248.320, 35.112)
  ["M9", 244.520, 28.112], ["M9", 244.520, 30.112], ["M9", 244.520, 32.112], ["M9", 244.520, 34.112], ["M9", 244.520, 36.112], ["M9", 244.520, 38.112], ["M9", 244.520, 40.112], ["M9", 244.520, 42.112],
  ["M9", 246.720, 28.112], ["M9", 246.720, 30.112], ["M9", 246.720, 32.112], ["M9", 246.720, 34.112], ["M9", 246.720, 36.112], ["M9", 246.720, 38.112], ["M9", 246.720, 40.112], ["M9", 246.720, 42.112],
  ["M9", 255.270, 28.112], ["M9", 255.270, 30.112], ["M9", 255.270, 32.112], ["M9", 255.270, 34.112], ["M9", 255.270, 36.112], ["M9", 255.270, 38.112], ["M9", 255.270, 40.112], ["M9", 255.270, 42.112],
  # bump at (248.320, 143.112)
  ["M9", 244.520, 136.112], ["M9", 244.520, 138.112], ["M9", 244.520, 140.112], ["M9", 244.520, 142.112], ["M9", 244.520, 144.112], ["M9", 244.520, 146.112], ["M9", 244.520, 148.112], ["M9", 244.520, 150.112],
  ["M9", 246.720, 136.112], ["M9", 246.720, 138.112], ["M9", 246.720, 140.112], ["M9", 246.720, 142.112], ["M9", 246.720, 144.112], ["M9", 246.720, 146.112], ["M9", 246.720, 148.112], ["M9", 246.720, 150.112],
  ["M9", 255.270, 136.112], ["M9", 255.270, 138.112], ["M9", 255.270, 140.112], ["M9", 255.270, 142.112], ["M9", 255.270, 144.112], ["M9", 255.270, 146.112], ["M9", 255.270, 148.112], ["M9", 255.270, 150.112],
  # bump at (248.320, 251.112)
  ["M9", 244.520, 244.112], ["M9", 244.520, 246.112], ["M9", 244.520, 248.112], ["M9", 244.520, 250.112], ["M9", 244.520, 252.112], ["M9", 244.520, 254.112], ["M9", 244.520, 256.112], ["M9", 244.520, 258.112],
  ["M9", 246.720, 244.112], ["M9", 246.720, 246.112], ["M9", 246.720, 248.112], ["M9", 246.720, 250.112], ["M9", 246.720, 252.112], ["M9", 246.720, 254.112], ["M9", 246.720, 256.112], ["M9", 246.720, 258.112],
  ["M9", 255.270, 244.112], ["M9", 255.270, 246.112], ["M9", 255.270, 248.112], ["M9", 255.270, 250.112], ["M9", 255.270, 252.112], ["M9", 255.270, 254.112], ["M9", 255.270, 256.112], ["M9", 255.270, 258.112],
  # bump at (248.320, 359.112)
  ["M9", 244.520, 352.112], ["M9", 244.520, 354.112], ["M9", 244.520, 356.112], ["M9", 244.520, 358.112], ["M9", 244.520, 360.112], ["M9", 244.520, 362.112], ["M9", 244.520, 364.112], ["M9", 244.520, 366.112],
  ["M9", 246.720, 352.112], ["M9", 246.720, 354.112], ["M9", 246.720, 356.112], ["M9", 246.720, 358.112], ["M9", 246.720, 360.112], ["M9", 246.720, 362.112], ["M9", 246.720, 364.112], ["M9", 246.720, 366.112],
  ["M9", 255.270, 352.112], ["M9", 255.270, 354.112], ["M9", 255.270, 356.112], ["M9", 255.270, 358.112], ["M9", 255.270, 360.112], ["M9", 255.270, 362.112], ["M9", 255.270, 364.112], ["M9", 255.270, 366.112],
  # bump at (248.320, 467.112)
  ["M9", 244.520, 460.112], ["M9", 244.520, 462.112], ["M9", 244.520, 464.112], ["M9", 244.520, 466.112], ["M9", 244.520, 468.112], ["M9", 244.520, 470.112], ["M9", 244.520, 472.112], ["M9", 244.520, 474.112],
  ["M9", 246.720, 460.112], ["M9", 246.720, 462.112], ["M9", 246.720, 464.112], ["M9", 246.720, 466.112], ["M9", 246.720, 468.112], ["M9", 246.720, 470.112], ["M9", 246.720, 472.112], ["M9", 246.720, 474.112],
  ["M9", 255.270, 460.112], ["M9", 255.270, 462.112], ["M9", 255.270, 464.112], ["M9", 255.270, 466.112], ["M9", 255.270, 468.112], ["M9", 255.270, 470.112], ["M9", 255.270, 472.112], ["M9", 255.270, 474.112],
  # bump at (302.320, 89.112)
  ["M9", 298.520, 82.112], ["M9", 298.520, 84.112], ["M9", 298.520, 86.112], ["M9", 298.520, 88.112], ["M9", 298.520, 90.112], ["M9", 298.520, 92.112], ["M9", 298.520, 94.112], ["M9", 298.520, 96.112],
  ["M9", 300.720, 82.112], ["M9", 300.720, 84.112], ["M9", 300.720, 86.112], ["M9", 300.720, 88.112], ["M9", 300.720, 90.112], ["M9", 300.720, 92.112], ["M9", 300.720, 94.112], ["M9", 300.720, 96.112],
  ["M9", 309.270, 82.112], ["M9", 309.270, 84.112], ["M9", 309.270, 86.112], ["M9", 309.270, 88.112], ["M9", 309.270, 90.112], ["M9", 309.270, 92.112], ["M9", 309.270, 94.112], ["M9", 309.270, 96.112],
  # bump at (302.320, 197.112)
  ["M9", 298.520, 190.112], ["M9", 298.520, 192.112], ["M9", 298.520, 194.112], ["M9", 298.520, 196.112], ["M9", 298.520, 198.112], ["M9", 298.520, 200.112], ["M9", 298.520, 202.112], ["M9", 298.520, 204.112],
  ["M9", 300.720, 190.112], ["M9", 300.720, 192.112], ["M9", 300.720, 194.112], ["M9", 300.720, 196.112], ["M9", 300.720, 198.112], ["M9", 300.720, 200.112], ["M9", 300.720, 202.112], ["M9", 300.720, 204.112],
  ["M9", 309.270, 190.112], ["M9", 309.270, 192.112], ["M9", 309.270, 194.112], ["M9", 309.270, 196.112], ["M9", 309.270, 198.112], ["M9", 309.270, 200.112], ["M9", 309.270, 202.112], ["M9", 309.270, 204.112],
  # bump at (302.320, 305.112)
  ["M9", 298.520, 298.112], ["M9", 298.520, 300.112], ["M9", 298.520, 302.112], ["M9", 298.520, 304.112], ["M9", 298.520, 306.112], ["M9", 298.520, 308.112], ["M9", 298.520, 310.112], ["M9", 298.520, 312.112],
  ["M9", 300.720, 298.112], ["M9", 300.720, 300.112], ["M9", 300.720, 302.112], ["M9", 300.720, 304.112], ["M9", 300.720, 306.112], ["M9", 300.720, 308.112], ["M9", 300.720, 310.112], ["M9", 300.720, 312.112],
  ["M9", 309.270, 298.112], ["M9", 309.270, 300.112], ["M9", 309.270, 302.112], ["M9", 309.270, 304.112], ["M9", 309.270, 306.112], ["M9", 309.270, 308.112], ["M9", 309.270, 310.112], ["M9", 309.270, 312.112],
  # bump at (302.320, 413.112)
  ["M9", 298.520, 406.112], ["M9", 298.520, 408.112], ["M9", 298.520, 410.112], ["M9", 298.520, 412.112], ["M9", 298.520, 414.112], ["M9", 298.520, 416.112], ["M9", 298.520, 418.112], ["M9", 298.520, 420.112],
  ["M9", 300.720, 406.112], ["M9", 300.720, 408.112], ["M9", 300.720, 410.112], ["M9", 300.720, 412.112], ["M9", 300.720, 414.112], ["M9", 300.720, 416.112], ["M9", 300.720, 418.112], ["M9", 300.720, 420.112],
  ["M9", 309.270, 406.112], ["M9", 309.270, 408.112], ["M9", 309.270, 410.112], ["M9", 309.270, 412.112], ["M9", 309.270, 414.112], ["M9", 309.270, 416.112], ["M9", 309.270, 418.112], ["M9", 309.270, 420.112],
  # bump at (302.320, 521.112)
  ["M9", 298.520, 514.112], ["M9", 298.520, 516.112], ["M9", 298.520, 518.112], ["M9", 298.520, 520.112], ["M9", 298.520, 522.112], ["M9", 298.520, 524.112], ["M9", 298.520, 526.112], ["M9", 298.520, 528.112],
  ["M9", 300.720, 514.112], ["M9", 300.720, 516.112], ["M9", 300.720, 518.112], ["M9", 300.720, 520.112], ["M9", 300.720, 522.112], ["M9", 300.720, 524.112], ["M9", 300.720, 526.112], ["M9", 300.720, 528.112],
  ["M9", 309.270, 514.112], ["M9", 309.270, 516.112], ["M9", 309.270, 518.112], ["M9", 309.270, 520.112], ["M9", 309.270, 522.112], ["M9", 309.270, 524.112], ["M9", 309.270, 526.112], ["M9", 309.270, 528.112],
]
sources.VSS = [
  # bump at (32.320, 89.112)
  ["M9", 25.370, 82.112], ["M9", 25.370, 84.112], ["M9", 25.370, 86.112], ["M9", 25.370, 88.112], ["M9", 25.370, 90.112], ["M9", 25.370, 92.112], ["M9", 25.370, 94.112], ["M9", 25.370, 96.112],
  ["M9", 33.920, 82.112], ["M9", 33.920, 84.112], ["M9", 33.920, 86.112], ["M9", 33.920, 88.112], ["M9", 33.920, 90.112], ["M9", 33.920, 92.112], ["M9", 33.920, 94.112], ["M9", 33.920, 96.112],
  ["M9", 36.120, 82.112], ["M9", 36.120, 84.112], ["M9", 36.120, 86.112], ["M9", 36.120, 88.112], ["M9", 36.120, 90.112], ["M9", 36.120, 92.112], ["M9", 36.120, 94.112], ["M9", 36.120, 96.112],
  # bump at (32.320, 197.112)
  ["M9", 25.370, 190.112], ["M9", 25.370, 192.112], ["M9", 25.370, 194.112], ["M9", 25.370, 196.112], ["M9", 25.370, 198.112], ["M9", 25.370, 200.112], ["M9", 25.370, 202.112], ["M9", 25.370, 204.112],
  ["M9", 33.920, 190.112], ["M9", 33.920, 192.112], ["M9", 33.920, 194.112], ["M9", 33.920, 196.112], ["M9", 33.920, 198.112], ["M9", 33.920, 200.112], ["M9", 33.920, 202.112], ["M9", 33.920, 204.112],
  ["M9", 36.120, 190.112], ["M9", 36.120, 192.112], ["M9", 36.120, 194.112], ["M9", 36.120, 196.112], ["M9", 36.120, 198.112], ["M9", 36.120, 200.112], ["M9", 36.120, 202.112], ["M9", 36.120, 204.112],
  # bump at (32.320, 305.112)
  ["M9", 25.370, 298.112], ["M9", 25.370, 300.112], ["M9", 25.370, 302.112], ["M9", 25.370, 304.112], ["M9", 25.370, 306.112], ["M9", 25.370, 308.112], ["M9", 25.370, 310.112], ["M9", 25.370, 312.112],
  ["M9", 33.920, 298.112], ["M9", 33.920, 300.112], ["M9", 33.920, 302.112], ["M9", 33.920, 304.112], ["M9", 33.920, 306.112], ["M9", 33.920, 308.112], ["M9", 33.920, 310.112], ["M9", 33.920, 312.112],
  ["M9", 36.120, 298.112], ["M9", 36.120, 300.112], ["M9", 36.120, 302.112], ["M9", 36.120, 304.112], ["M9", 36.120, 306.112], ["M9", 36.120, 308.112], ["M9", 36.120, 310.112], ["M9", 36.120, 312.112],
  # bump at (32.320, 413.112)
  ["M9", 25.370, 406.112], ["M9", 25.370, 408.112], ["M9", 25.370, 410.112], ["M9", 25.370, 412.112], ["M9", 25.370, 414.112], ["M9", 25.370, 416.112], ["M9", 25.370, 418.112], ["M9", 25.370, 420.112],
  ["M9", 33.920, 406.112], ["M9", 33.920, 408.112], ["M9", 33.920, 410.112], ["M9", 33.920, 412.112], ["M9", 33.920, 414.112], ["M9", 33.920, 416.112], ["M9", 33.920, 418.112], ["M9", 33.920, 420.112],
  ["M9", 36.120, 406.112], ["M9", 36.120, 408.112], ["M9", 36.120, 410.112], ["M9", 36.120, 412.112], ["M9", 36.120, 414.112], ["M9", 36.120, 416.112], ["M9", 36.120, 418.112], ["M9", 36.120, 420.112],
  # bump at (32.320, 521.112)
  ["M9", 25.370, 514.112], ["M9", 25.370, 516.112], ["M9", 25.370, 518.112], ["M9", 25.370, 520.112], ["M9", 25.370, 522.112], ["M9", 25.370, 524.112], ["M9", 25.370, 526.112], ["M9", 25.370, 528.112],
  ["M9", 33.920, 514.112], ["M9", 33.920, 516.112], ["M9", 33.920, 518.112], ["M9", 33.920, 520.112], ["M9", 33.920, 522.112], ["M9", 33.920, 524.112], ["M9", 33.920, 526.112], ["M9", 33.920, 528.112],
  ["M9", 36.120, 514.112], ["M9", 36.120, 516.112], ["M9", 36.120, 518.112], ["M9", 36.120, 520.112], ["M9", 36.120, 522.112], ["M9", 36.120, 524.112], ["M9", 36.120, 526.112], ["M9", 36.120, 528.112],
  # bump at (86.320, 35.112)
  ["M9", 79.370, 28.112], ["M9", 79.370, 30.112], ["M9", 79.370, 32.112], ["M9", 79.370, 34.112], ["M9", 79.370, 36.112], ["M9", 79.370, 38.112], ["M9", 79.370, 40.112], ["M9", 79.370, 42.112],
  ["M9", 87.920, 28.112], ["M9", 87.920, 30.112], ["M9", 87.920, 32.112], ["M9", 87.920, 34.112], ["M9", 87.920, 36.112], ["M9", 87.920, 38.112], ["M9", 87.920, 40.112], ["M9", 87.920, 42.112],
  ["M9", 90.120, 28.112], ["M9", 90.120, 30.112], ["M9", 90.120, 32.112], ["M9", 90.120, 34.112], ["M9", 90.120, 36.112], ["M9", 90.120, 38.112], ["M9", 90.120, 40.112], ["M9", 90.120, 42.112],
  # bump at (86.320, 143.112)
  ["M9", 79.370, 136.112], ["M9", 79.370, 138.112], ["M9", 79.370, 140.112], ["M9", 79.370, 142.112], ["M9", 79.370, 144.112], ["M9", 79.370, 146.112], ["M9", 79.370, 148.112], ["M9", 79.370, 150.112],
  ["M9", 87.920, 136.112], ["M9", 87.920, 138.112], ["M9", 87.920, 140.112], ["M9", 87.920, 142.112], ["M9", 87.920, 144.112], ["M9", 87.920, 146.112], ["M9", 87.920, 148.112], ["M9", 87.920, 150.112],
  ["M9", 90.120, 136.112], ["M9", 90.120, 138.112], ["M9", 90.120, 140.112], ["M9", 90.120, 142.112], ["M9", 90.120, 144.112], ["M9", 90.120, 146.112], ["M9", 90.120, 148.112], ["M9", 90.120, 150.112],
  # bump at (86.320, 251.112)
  ["M9", 79.370, 244.112], ["M9", 79.370, 246.112], ["M9", 79.370, 248.112], ["M9", 79.370, 250.112], ["M9", 79.370, 252.112], ["M9", 79.370, 254.112], ["M9", 79.370, 256.112], ["M9", 79.370, 258.112],
  ["M9", 87.920, 244.112], ["M9", 87.920, 246.112], ["M9", 87.920, 248.112], ["M9", 87.920, 250.112], ["M9", 87.920, 252.112], ["M9", 87.920, 254.112], ["M9", 87.920, 256.112], ["M9", 87.920, 258.112],
  ["M9", 90.120, 244.112], ["M9", 90.120, 246.112], ["M9", 90.120, 248.112], ["M9", 90.120, 250.112], ["M9", 90.120, 252.112], ["M9", 90.120, 254.112], ["M9", 90.120, 256.112], ["M9", 90.120, 258.112],
  # bump at (86.320, 359.112)
  ["M9", 79.370, 352.112], ["M9", 79.370, 354.112], ["M9", 79.370, 356.112], ["M9", 79.370, 358.112], ["M9", 79.370, 360.112], ["M9", 79.370, 362.112], ["M9", 79.370, 364.112], ["M9", 79.370, 366.112],
  ["M9", 87.920, 352.112], ["M9", 87.920, 354.112], ["M9", 87.920, 356.112], ["M9", 87.920, 358.112], ["M9", 87.920, 360.112], ["M9", 87.920, 362.112], ["M9", 87.920, 364.112], ["M9", 87.920, 366.112],
  ["M9", 90.120, 352.112], ["M9", 90.120, 354.112], ["M9", 90.120, 356.112], ["M9", 90.120, 358.112], ["M9", 90.120, 360.112], ["M9", 90.120, 362.112], ["M9", 90.120, 364.112], ["M9", 90.120, 366.112],
  # bump at (86.320, 467.112)
  ["M9", 79.370, 460.112], ["M9", 79.370, 462.112], ["M9", 79.370, 464.112], ["M9", 79.370, 466.112], ["M9", 79.370, 468.112], ["M9", 79.370, 470.112], ["M9", 79.370, 472.112], ["M9", 79.370, 474.112],
  ["M9", 87.920, 460.112], ["M9", 87.920, 462.112], ["M9", 87.920, 464.112], ["M9", 87.920, 466.112], ["M9", 87.920, 468.112], ["M9", 87.920, 470.112], ["M9", 87.920, 472.112], ["M9", 87.920, 474.112],
  ["M9", 90.120, 460.112], ["M9", 90.120, 462.112], ["M9", 90.120, 464.112], ["M9", 90.120, 466.112], ["M9", 90.120, 468.112], ["M9", 90.120, 470.112], ["M9", 90.120, 472.112], ["M9", 90.120, 474.112],
  # bump at (140.320, 89.112)
  ["M9", 133.370, 82.112], ["M9", 133.370, 84.112], ["M9", 133.370, 86.112], ["M9", 133.370, 88.112], ["M9", 133.370, 90.112], ["M9", 133.370, 92.112], ["M9", 133.370, 94.112], ["M9", 133.370, 96.112],
  ["M9", 141.920, 82.112], ["M9", 141.920, 84.112], ["M9", 141.920, 86.112], ["M9", 141.920, 88.112], ["M9", 141.920, 90.112], ["M9", 141.920, 92.112], ["M9", 141.920, 94.112], ["M9", 141.920, 96.112],
  ["M9", 144.120, 82.112], ["M9", 144.120, 84.112], ["M9", 144.120, 86.112], ["M9", 144.120, 88.112], ["M9", 144.120, 90.112], ["M9", 144.120, 92.112], ["M9", 144.120, 94.112], ["M9", 144.120, 96.112],
  # bump at (140.320, 197.112)
  ["M9", 133.370, 190.112], ["M9", 133.370, 192.112], ["M9", 133.370, 194.112], ["M9", 133.370, 196.112], ["M9", 133.370, 198.112], ["M9", 133.370, 200.112], ["M9", 133.370, 202.112], ["M9", 133.370, 204.112],
  ["M9", 141.920, 190.112], ["M9", 141.920, 192.112], ["M9", 141.920, 194.112], ["M9", 141.920, 196.112], ["M9", 141.920, 198.112], ["M9", 141.920, 200.112], ["M9", 141.920, 202.112], ["M9", 141.920, 204.112],
  ["M9", 144.120, 190.112], ["M9", 144.120, 192.112], ["M9", 144.120, 194.112], ["M9", 144.120, 196.112], ["M9", 144.120, 198.112], ["M9", 144.120, 200.112], ["M9", 144.120, 202.112], ["M9", 144.120, 204.112],
  # bump at (140.320, 305.112)
  ["M9", 133.370, 298.112], ["M9", 133.370, 300.112], ["M9", 133.370, 302.112], ["M9", 133.370, 304.112], ["M9", 133.370, 306.112], ["M9", 133.370, 308.112], ["M9", 133.370, 310.112], ["M9", 133.370, 312.112],
  ["M9", 141.920, 298.112], ["M9", 141.920, 300.112], ["M9", 141.920, 302.112], ["M9", 141.920, 304.112], ["M9", 141.920, 306.112], ["M9", 141.920, 308.112], ["M9", 141.920, 310.112], ["M9", 141.920, 312.112],
  ["M9", 144.120, 298.112], ["M9", 144.120, 300.112], ["M9", 144.120, 302.112], ["M9", 144.120, 304.112], ["M9", 144.120, 306.112], ["M9", 144.120, 308.112], ["M9", 144.120, 310.112], ["M9", 144.120, 312.112],
  # bump at (140.320, 413.112)
  ["M9", 133.370, 406.112], ["M9", 133.370, 408.112], ["M9", 133.370, 410.112], ["M9", 133.370, 412.112], ["M9", 133.370, 414.112], ["M9", 133.370, 416.112], ["M9", 133.370, 418.112], ["M9", 133.370, 420.112],
  ["M9", 141.920, 406.112], ["M9", 141.920, 408.112], ["M9", 141.920, 410.112], ["M9", 141.920, 412.112], ["M9", 141.920, 414.112], ["M9", 141.920, 416.112], ["M9", 141.920, 418.112], ["M9", 141.920, 420.112],
  ["M9", 144.120, 406.112], ["M9", 144.120, 408.112], ["M9", 144.120, 410.112], ["M9", 144.120, 412.112], ["M9", 144.120, 414.112], ["M9", 144.120, 416.112], ["M9", 144.120, 418.112], ["M9", 144.120, 420.112],
  # bump at (140.320, 521.112)
  ["M9", 133.370, 514.112], ["M9", 133.370, 516.112], ["M9", 133.370, 518.112], ["M9", 133.370, 520.112], ["M9", 133.370, 522.112], ["M9", 133.370, 524.112], ["M9", 133.370, 526.112], ["M9", 133.370, 528.112],
  ["M9", 141.920, 514.112], ["M9", 141.920, 516.112], ["M9", 141.920, 518.112], ["M9", 141.920, 520.112], ["M9", 141.920, 522.112], ["M9", 141.920, 524.112], ["M9", 141.920, 526.112], ["M9", 141.920, 528.112],
  ["M9", 144.120, 514.112], ["M9", 144.120, 516.112], ["M9", 144.120, 518.112], ["M9", 144.120, 520.112], ["M9", 144.120, 522.112], ["M9", 144.120, 524.112], ["M9", 144.120, 526.112], ["M9", 144.120, 528.112],
  # bump at (194.320, 35.112)
  ["M9", 187.370, 28.112], ["M9", 187.370, 30.112], ["M9", 187.370, 32.112], ["M9", 187.370, 34.112], ["M9", 187.370, 36.112], ["M9", 187.370, 38.112], ["M9", 187.370, 40.112], ["M9", 187.370, 42.112],
  ["M9", 195.920, 28.112], ["M9", 195.920, 30.112], ["M9", 195.920, 32.112], ["M9", 195.920, 34.112], ["M9", 195.920, 36.112], ["M9", 195.920, 38.112], ["M9", 195.920, 40.112], ["M9", 195.920, 42.112],
  ["M9", 198.120, 28.112], ["M9", 198.120, 30.112], ["M9", 198.120, 32.112], ["M9", 198.120, 34.112], ["M9", 198.120, 36.112], ["M9", 198.120, 38.112], ["M9", 198.120, 40.112], ["M9", 198.120, 42.112],
  # bump at (194.320, 143.112)
  ["M9", 187.370, 136.112], ["M9", 187.370, 138.112], ["M9", 187.370, 140.112], ["M9", 187.370, 142.112], ["M9", 187.370, 144.112], ["M9", 187.370, 146.112], ["M9", 187.370, 148.112], ["M9", 187.370, 150.112],
  ["M9", 195.920, 136.112], ["M9", 195.920, 138.112], ["M9", 195.920, 140.112], ["M9", 195.920, 142.112], ["M9", 195.920, 144.112], ["M9", 195.920, 146.112], ["M9", 195.920, 148.112], ["M9", 195.920, 150.112],
  ["M9", 198.120, 136.112], ["M9", 198.120, 138.112], ["M9", 198.120, 140.112], ["M9", 198.120, 142.112], ["M9", 198.120, 144.112], ["M9", 198.120, 146.112], ["M9", 198.120, 148.112], ["M9", 198.120, 150.112],
  # bump at (194.320, 251.112)
  ["M9", 187.370, 244.112], ["M9", 187.370, 246.112], ["M9", 187.370, 248.112], ["M9", 187.370, 250.112], ["M9", 187.370, 252.112], ["M9", 187.370, 254.112], ["M9", 187.370, 256.112], ["M9", 187.370, 258.112],
  ["M9", 195.920, 244.112], ["M9", 195.920, 246.112], ["M9", 195.920, 248.112], ["M9", 195.920, 250.112], ["M9", 195.920, 252.112], ["M9", 195.920, 254.112], ["M9", 195.920, 256.112], ["M9", 195.920, 258.112],
  ["M9", 198.120, 244.112], ["M9", 198.120, 246.112], ["M9", 198.120, 248.112], ["M9", 198.120, 250.112], ["M9", 198.120, 252.112], ["M9", 198.120, 254.112], ["M9", 198.120, 256.112], ["M9", 198.120, 258.112],
  # bump at (194.320, 359.112)
  ["M9", 187.370, 352.112], ["M9", 187.370, 354.112], ["M9", 187.370, 356.112], ["M9", 187.370, 358.112], ["M9", 187.370, 360.112], ["M9", 187.370, 362.112], ["M9", 187.370, 364.112], ["M9", 187.370, 366.112],
  ["M9", 195.920, 352.112], ["M9", 195.920, 354.112], ["M9", 195.920, 356.112], ["M9", 195.920, 358.112], ["M9", 195.920, 360.112], ["M9", 195.920, 362.112], ["M9", 195.920, 364.112], ["M9", 195.920, 366.112],
  ["M9", 198.120, 352.112], ["M9", 198.120, 354.112], ["M9", 198.120, 356.112], ["M9", 198.120, 358.112], ["M9", 198.120, 360.112], ["M9", 198.120, 362.112], ["M9", 198.120, 364.112], ["M9", 198.120, 366.112],
  # bump at (194.320, 467.112)
  ["M9", 187.370, 460.112], ["M9", 187.370, 462.112], ["M9", 187.370, 464.112], ["M9", 187.370, 466.112], ["M9", 187.370, 468.112], ["M9", 187.370, 470.112], ["M9", 187.370, 472.112], ["M9", 187.370, 474.112],
  ["M9", 195.920, 460.112], ["M9", 195.920, 462.112], ["M9", 195.920, 464.112], ["M9", 195.920, 466.112], ["M9", 195.920, 468.112], ["M9", 195.920, 470.112], ["M9", 195.920, 472.112], ["M9", 195.920, 474.112],
  ["M9", 198.120, 460.112], ["M9", 198.120, 462.112], ["M9", 198.120, 464.112], ["M9", 198.120, 466.112], ["M9", 198.120, 468.112], ["M9", 198.120, 470.112], ["M9", 198.120, 472.112], ["M9", 198.120, 474.112],
  # bump at (248.320, 89.112)
  ["M9", 241.370, 82.112], ["M9", 241.370, 84.112], ["M9", 241.370, 86.112], ["M9", 241.370, 88.112], ["M9", 241.370, 90.112], ["M9", 241.370, 92.112], ["M9", 241.370, 94.112], ["M9", 241.370, 96.112],
  ["M9", 249.920, 82.112], ["M9", 249.920, 84.112], ["M9", 249.920, 86.112], ["M9", 249.920, 88.112], ["M9", 249.920, 90.112], ["M9", 249.920, 92.112], ["M9", 249.920, 94.112], ["M9", 249.920, 96.112],
  ["M9", 252.120, 82.112], ["M9", 252.120, 84.112], ["M9", 252.120, 86.112], ["M9", 252.120, 88.112], ["M9", 252.120, 90.112], ["M9", 252.120, 92.112], ["M9", 252.120, 94.112], ["M9", 252.120, 96.112],
  # bump at (248.320, 197.112)
  ["M9", 241.370, 190.112], ["M9", 241.370, 192.112], ["M9", 241.370, 194.112], ["M9", 241.370, 196.112], ["M9", 241.370, 198.112], ["M9", 241.370, 200.112], ["M9", 241.370, 202.112], ["M9", 241.370, 204.112],
  ["M9", 249.920, 190.112], ["M9", 249.920, 192.112], ["M9", 249.920, 194.112], ["M9", 249.920, 196.112], ["M9", 249.920, 198.112], ["M9", 249.920, 200.112], ["M9", 249.920, 202.112], ["M9", 249.920, 204.112],
  ["M9", 252.120, 190.112], ["M9", 252.120, 192.112], ["M9", 252.120, 194.112], ["M9", 252.120, 196.112], ["M9", 252.120, 198.112], ["M9", 252.120, 200.112], ["M9", 252.120, 202.112], ["M9", 252.120, 204.112],
  # bump at (248.320, 305.112)
  ["M9", 241.370, 298.112], ["M9", 241.370, 300.112], ["M9", 241.370, 302.112], ["M9", 241.370, 304.112], ["M9", 241.370, 306.112], ["M9", 241.370, 308.112], ["M9", 241.370, 310.112], ["M9", 241.370, 312.112],
  ["M9", 249.920, 298.112], ["M9", 249.920, 300.112], ["M9", 249.920, 302.112], ["M9", 249.920, 304.112], ["M9", 249.920, 306.112], ["M9", 249.920, 308.112], ["M9", 249.920, 310.112], ["M9", 249.920, 312.112],
  ["M9", 252.120, 298.112], ["M9", 252.120, 300.112], ["M9", 252.120, 302.112], ["M9", 252.120, 304.112], ["M9", 252.120, 306.112], ["M9", 252.120, 308.112], ["M9", 252.120, 310.112], ["M9", 252.120, 312.112],
  # bump at (248.320, 413.112)
  ["M9", 241.370, 406.112], ["M9", 241.370, 408.112], ["M9", 241.370, 410.112], ["M9", 241.370, 412.112], ["M9", 241.370, 414.112], ["M9", 241.370, 416.112], ["M9", 241.370, 418.112], ["M9", 241.370, 420.112],
  ["M9", 249.920, 406.112], ["M9", 249.920, 408.112], ["M9", 249.920, 410.112], ["M9", 249.920, 412.112], ["M9", 249.920, 414.112], ["M9", 249.920, 416.112], ["M9", 249.920, 418.112], ["M9", 249.920, 420.112],
  ["M9", 252.120, 406.112], ["M9", 252.120, 408.112], ["M9", 252.120, 410.112], ["M9", 252.120, 412.112], ["M9", 252.120, 414.112], ["M9", 252.120, 416.112], ["M9", 252.120, 418.112], ["M9", 252.120, 420.112],
  # bump at (248.320, 521.112)
  ["M9", 241.370, 514.112], ["M9", 241.370, 516.112], ["M9", 241.370, 518.112], ["M9", 241.370, 520.112], ["M9", 241.370, 522.112], ["M9", 241.370, 524.112], ["M9", 241.370, 526.112], ["M9", 241.370, 528.112],
  ["M9", 249.920, 514.112], ["M9", 249.920, 516.112], ["M9", 249.920, 518.112], ["M9", 249.920, 520.112], ["M9", 249.920, 522.112], ["M9", 249.920, 524.112], ["M9", 249.920, 526.112], ["M9", 249.920, 528.112],
  ["M9", 252.120, 514.112], ["M9", 252.120, 516.112], ["M9", 252.120, 518.112], ["M9", 252.120, 520.112], ["M9", 252.120, 522.112], ["M9", 252.120, 524.112], ["M9", 252.120, 526.112], ["M9", 252.120, 528.112],
  # bump at (302.320, 35.112)
  ["M9", 295.370, 28.112], ["M9", 295.370, 30.112], ["M9", 295.370, 32.112], ["M9", 295.370, 34.112], ["M9", 295.370, 36.112], ["M9", 295.370, 38.112], ["M9", 295.370, 40.112], ["M9", 295.370, 42.112],
  ["M9", 303.920, 28.112], ["M9", 303.920, 30.112], ["M9", 303.920, 32.112], ["M9", 303.920, 34.112], ["M9", 303.920, 36.112], ["M9", 303.920, 38.112], ["M9", 303.920, 40.112], ["M9", 303.920, 42.112],
  ["M9", 306.120, 28.112], ["M9", 306.120, 30.112], ["M9", 306.120, 32.112], ["M9", 306.120, 34.112], ["M9", 306.120, 36.112], ["M9", 306.120, 38.112], ["M9", 306.120, 40.112], ["M9", 306.120, 42.112],
  # bump at (302.320, 143.112)
  ["M9", 295.370, 136.112], ["M9", 295.370, 138.112], ["M9", 295.370, 140.112], ["M9", 295.370, 142.112], ["M9", 295.370, 144.112], ["M9", 295.370, 146.112], ["M9", 295.370, 148.112], ["M9", 295.370, 150.112],
  ["M9", 303.920, 136.112], ["M9", 303.920, 138.112], ["M9", 303.920, 140.112], ["M9", 303.920, 142.112], ["M9", 303.920, 144.112], ["M9", 303.920, 146.112], ["M9", 303.920, 148.112], ["M9", 303.920, 150.112],
  ["M9", 306.120, 136.112], ["M9", 306.120, 138.112], ["M9", 306.120, 140.112], ["M9", 306.120, 142.112], ["M9", 306.120, 144.112], ["M9", 306.120, 146.112], ["M9", 306.120, 148.112], ["M9", 306.120, 150.112],
  # bump at (302.320, 251.112)
  ["M9", 295.370, 244.112], ["M9", 295.370, 246.112], ["M9", 295.370, 248.112], ["M9", 295.370, 250.112], ["M9", 295.370, 252.112], ["M9", 295.370, 254.112], ["M9", 295.370, 256.112], ["M9", 295.370, 258.112],
  ["M9", 303.920, 244.112], ["M9", 303.920, 246.112], ["M9", 303.920, 248.112], ["M9", 303.920, 250.112], ["M9", 303.920, 252.112], ["M9", 303.920, 254.112], ["M9", 303.920, 256.112], ["M9", 303.920, 258.112],
  ["M9", 306.120, 244.112], ["M9", 306.120, 246.112], ["M9", 306.120, 248.112], ["M9", 306.120, 250.112], ["M9", 306.120, 252.112], ["M9", 306.120, 254.112], ["M9", 306.120, 256.112], ["M9", 306.120, 258.112],
  # bump at (302.320, 359.112)
  ["M9", 295.370, 352.112], ["M9", 295.370, 354.112], ["M9", 295.370, 356.112], ["M9", 295.370, 358.112], ["M9", 295.370, 360.112], ["M9", 295.370, 362.112], ["M9", 295.370, 364.112], ["M9", 295.370, 366.112],
  ["M9", 303.920, 352.112], ["M9", 303.920, 354.112], ["M9", 303.920, 356.112], ["M9", 303.920, 358.112], ["M9", 303.920, 360.112], ["M9", 303.920, 362.112], ["M9", 303.920, 364.112], ["M9", 303.920, 366.112],
  ["M9", 306.120, 352.112], ["M9", 306.120, 354.112], ["M9", 306.120, 356.112], ["M9", 306.120, 358.112], ["M9", 306.120, 360.112], ["M9", 306.120, 362.112], ["M9", 306.120, 364.112], ["M9", 306.120, 366.112],
  # bump at (302.320, 467.112)
  ["M9", 295.370, 460.112], ["M9", 295.370, 462.112], ["M9", 295.370, 464.112], ["M9", 295.370, 466.112], ["M9", 295.370, 468.112], ["M9", 295.370, 470.112], ["M9", 295.370, 472.112], ["M9", 295.370, 474.112],
  ["M9", 303.920, 460.112], ["M9", 303.920, 462.112], ["M9", 303.920, 464.112], ["M9", 303.920, 466.112], ["M9", 303.920, 468.112], ["M9", 303.920, 470.112], ["M9", 303.920, 472.112], ["M9", 303.920, 474.112],
  ["M9", 306.120, 460.112], ["M9", 306.120, 462.112], ["M9", 306.120, 464.112], ["M9", 306.120, 466.112], ["M9", 306.120, 468.112], ["M9", 306.120, 470.112], ["M9", 306.120, 472.112], ["M9", 306.120, 474.112],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ltm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_top.shift.sdc"]

# PORT BUDGETS
# The scan ports are static test pins in functional mode and get 250 ps outside; the shift mode holds them
# to half its period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# HARDENED PARTITIONS
[[macro]]
name = "ltm_lane"
lef = "build/ltm_lane/views/ltm_lane.lef"
gds = "build/ltm_lane/final.gds"
lib = { slow = "build/ltm_lane/views/ltm_lane_SS.lib", typical = "build/ltm_lane/views/ltm_lane_TT.lib", fast = "build/ltm_lane/views/ltm_lane_FF.lib" }

[[macro]]
name = "ltm_grid"
lef = "build/ltm_grid/views/ltm_grid.lef"
gds = "build/ltm_grid/final.gds"
lib = { slow = "build/ltm_grid/views/ltm_grid_SS.lib", typical = "build/ltm_grid/views/ltm_grid_TT.lib", fast = "build/ltm_grid/views/ltm_grid_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement, and scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own domain by a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the flops' synchronous resets directly while they are held"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_request", "u_apb.status_ack", "u_config.commit_ack", "u_status.status_request"]
reason = "request and acknowledge of the commit and status handshakes, each into a two-flop ltm_sync of the other domain"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2", "u_clk_reset.stage2"]
reason = "each domain's synchronized reset, taken into the other domain by a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_apb.g_geometry[*].g_byte[*].g_used.u_reg.q", "local_curve_held", "global_curve_held", "u_status.u_snapshot.q"]
reason = "held stable by the sending domain while its request is up; the receiving side copies them only after its synchronizer has seen the request"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no readable register holds these bits, so a read returns 0 there, as the register map gives"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[3]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and no writable field lies in bits 24 to 31"
