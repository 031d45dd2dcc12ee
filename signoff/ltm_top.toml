include = "signoff/ltm_top.limits.toml"
design = "designs/ltm_top.json"
patience = 3

[files]
synth = "build/ltm_top/synth.v"
odb = "build/ltm_top/final.odb"
gds = "build/ltm_top/final.gds"

# POWER
# Each gain bank counts with its Liberty power under the workload, 3.0 mW with its clock running, which is
# above the specification's 2.0 mW, so no power.macro_mw is added here. Each partition counts with the
# power of its own sign-off run, its macros' added power included.
[power]

# The chip's bump array over the block, as feed points on the M9 straps under each 16 um pad. The lists
# are the output of scripts/ir_bumps.py, pasted unchanged.
sources.VDD = [
  # bump at (32.320, 35.112)
  ["M9", 25.570, 28.112], ["M9", 25.570, 30.112], ["M9", 25.570, 32.112], ["M9", 25.570, 34.112], ["M9", 25.570, 36.112], ["M9", 25.570, 38.112], ["M9", 25.570, 40.112], ["M9", 25.570, 42.112],
  ["M9", 30.970, 28.112], ["M9", 30.970, 30.112], ["M9", 30.970, 32.112], ["M9", 30.970, 34.112], ["M9", 30.970, 36.112], ["M9", 30.970, 38.112], ["M9", 30.970, 40.112], ["M9", 30.970, 42.112],
  ["M9", 36.370, 28.112], ["M9", 36.370, 30.112], ["M9", 36.370, 32.112], ["M9", 36.370, 34.112], ["M9", 36.370, 36.112], ["M9", 36.370, 38.112], ["M9", 36.370, 40.112], ["M9", 36.370, 42.112],
  # bump at (32.320, 143.112)
  ["M9", 25.570, 136.112], ["M9", 25.570, 138.112], ["M9", 25.570, 140.112], ["M9", 25.570, 142.112], ["M9", 25.570, 144.112], ["M9", 25.570, 146.112], ["M9", 25.570, 148.112], ["M9", 25.570, 150.112],
  ["M9", 30.970, 136.112], ["M9", 30.970, 138.112], ["M9", 30.970, 140.112], ["M9", 30.970, 142.112], ["M9", 30.970, 144.112], ["M9", 30.970, 146.112], ["M9", 30.970, 148.112], ["M9", 30.970, 150.112],
  ["M9", 36.370, 136.112], ["M9", 36.370, 138.112], ["M9", 36.370, 140.112], ["M9", 36.370, 142.112], ["M9", 36.370, 144.112], ["M9", 36.370, 146.112], ["M9", 36.370, 148.112], ["M9", 36.370, 150.112],
  # bump at (32.320, 251.112)
  ["M9", 25.570, 244.112], ["M9", 25.570, 246.112], ["M9", 25.570, 248.112], ["M9", 25.570, 250.112], ["M9", 25.570, 252.112], ["M9", 25.570, 254.112], ["M9", 25.570, 256.112], ["M9", 25.570, 258.112],
  ["M9", 30.970, 244.112], ["M9", 30.970, 246.112], ["M9", 30.970, 248.112], ["M9", 30.970, 250.112], ["M9", 30.970, 252.112], ["M9", 30.970, 254.112], ["M9", 30.970, 256.112], ["M9", 30.970, 258.112],
  ["M9", 36.370, 244.112], ["M9", 36.370, 246.112], ["M9", 36.370, 248.112], ["M9", 36.370, 250.112], ["M9", 36.370, 252.112], ["M9", 36.370, 254.112], ["M9", 36.370, 256.112], ["M9", 36.370, 258.112],
  # bump at (32.320, 359.112)
  ["M9", 25.570, 352.112], ["M9", 25.570, 354.112], ["M9", 25.570, 356.112], ["M9", 25.570, 358.112], ["M9", 25.570, 360.112], ["M9", 25.570, 362.112], ["M9", 25.570, 364.112], ["M9", 25.570, 366.112],
  ["M9", 30.970, 352.112], ["M9", 30.970, 354.112], ["M9", 30.970, 356.112], ["M9", 30.970, 358.112], ["M9", 30.970, 360.112], ["M9", 30.970, 362.112], ["M9", 30.970, 364.112], ["M9", 30.970, 366.112],
  ["M9", 36.370, 352.112], ["M9", 36.370, 354.112], ["M9", 36.370, 356.112], ["M9", 36.370, 358.112], ["M9", 36.370, 360.112], ["M9", 36.370, 362.112], ["M9", 36.370, 364.112], ["M9", 36.370, 366.112],
  # bump at (32.320, 467.112)
  ["M9", 25.570, 460.112], ["M9", 25.570, 462.112], ["M9", 25.570, 464.112], ["M9", 25.570, 466.112], ["M9", 25.570, 468.112], ["M9", 25.570, 470.112], ["M9", 25.570, 472.112], ["M9", 25.570, 474.112],
  ["M9", 30.970, 460.112], ["M9", 30.970, 462.112], ["M9", 30.970, 464.112], ["M9", 30.970, 466.112], ["M9", 30.970, 468.112], ["M9", 30.970, 470.112], ["M9", 30.970, 472.112], ["M9", 30.970, 474.112],
  ["M9", 36.370, 460.112], ["M9", 36.370, 462.112], ["M9", 36.370, 464.112], ["M9", 36.370, 466.112], ["M9", 36.370, 468.112], ["M9", 36.370, 470.112], ["M9", 36.370, 472.112], ["M9", 36.370, 474.112],
  # bump at (86.320, 89.112)
  ["M9", 79.570, 82.112], ["M9", 79.570, 84.112], ["M9", 79.570, 86.112], ["M9", 79.570, 88.112], ["M9", 79.570, 90.112], ["M9", 79.570, 92.112], ["M9", 79.570, 94.112], ["M9", 79.570, 96.112],
  ["M9", 84.970, 82.112], ["M9", 84.970, 84.112], ["M9", 84.970, 86.112], ["M9", 84.970, 88.112], ["M9", 84.970, 90.112], ["M9", 84.970, 92.112], ["M9", 84.970, 94.112], ["M9", 84.970, 96.112],
  ["M9", 90.370, 82.112], ["M9", 90.370, 84.112], ["M9", 90.370, 86.112], ["M9", 90.370, 88.112], ["M9", 90.370, 90.112], ["M9", 90.370, 92.112], ["M9", 90.370, 94.112], ["M9", 90.370, 96.112],
  # bump at (86.320, 197.112)
  ["M9", 79.570, 190.112], ["M9", 79.570, 192.112], ["M9", 79.570, 194.112], ["M9", 79.570, 196.112], ["M9", 79.570, 198.112], ["M9", 79.570, 200.112], ["M9", 79.570, 202.112], ["M9", 79.570, 204.112],
  ["M9", 84.970, 190.112], ["M9", 84.970, 192.112], ["M9", 84.970, 194.112], ["M9", 84.970, 196.112], ["M9", 84.970, 198.112], ["M9", 84.970, 200.112], ["M9", 84.970, 202.112], ["M9", 84.970, 204.112],
  ["M9", 90.370, 190.112], ["M9", 90.370, 192.112], ["M9", 90.370, 194.112], ["M9", 90.370, 196.112], ["M9", 90.370, 198.112], ["M9", 90.370, 200.112], ["M9", 90.370, 202.112], ["M9", 90.370, 204.112],
  # bump at (86.320, 305.112)
  ["M9", 79.570, 298.112], ["M9", 79.570, 300.112], ["M9", 79.570, 302.112], ["M9", 79.570, 304.112], ["M9", 79.570, 306.112], ["M9", 79.570, 308.112], ["M9", 79.570, 310.112], ["M9", 79.570, 312.112],
  ["M9", 84.970, 298.112], ["M9", 84.970, 300.112], ["M9", 84.970, 302.112], ["M9", 84.970, 304.112], ["M9", 84.970, 306.112], ["M9", 84.970, 308.112], ["M9", 84.970, 310.112], ["M9", 84.970, 312.112],
  ["M9", 90.370, 298.112], ["M9", 90.370, 300.112], ["M9", 90.370, 302.112], ["M9", 90.370, 304.112], ["M9", 90.370, 306.112], ["M9", 90.370, 308.112], ["M9", 90.370, 310.112], ["M9", 90.370, 312.112],
  # bump at (86.320, 413.112)
  ["M9", 79.570, 406.112], ["M9", 79.570, 408.112], ["M9", 79.570, 410.112], ["M9", 79.570, 412.112], ["M9", 79.570, 414.112], ["M9", 79.570, 416.112], ["M9", 79.570, 418.112], ["M9", 79.570, 420.112],
  ["M9", 84.970, 406.112], ["M9", 84.970, 408.112], ["M9", 84.970, 410.112], ["M9", 84.970, 412.112], ["M9", 84.970, 414.112], ["M9", 84.970, 416.112], ["M9", 84.970, 418.112], ["M9", 84.970, 420.112],
  ["M9", 90.370, 406.112], ["M9", 90.370, 408.112], ["M9", 90.370, 410.112], ["M9", 90.370, 412.112], ["M9", 90.370, 414.112], ["M9", 90.370, 416.112], ["M9", 90.370, 418.112], ["M9", 90.370, 420.112],
  # bump at (86.320, 521.112)
  ["M9", 79.570, 514.112], ["M9", 79.570, 516.112], ["M9", 79.570, 518.112], ["M9", 79.570, 520.112], ["M9", 79.570, 522.112], ["M9", 79.570, 524.112], ["M9", 79.570, 526.112], ["M9", 79.570, 528.112],
  ["M9", 84.970, 514.112], ["M9", 84.970, 516.112], ["M9", 84.970, 518.112], ["M9", 84.970, 520.112], ["M9", 84.970, 522.112], ["M9", 84.970, 524.112], ["M9", 84.970, 526.112], ["M9", 84.970, 528.112],
  ["M9", 90.370, 514.112], ["M9", 90.370, 516.112], ["M9", 90.370, 518.112], ["M9", 90.370, 520.112], ["M9", 90.370, 522.112], ["M9", 90.370, 524.112], ["M9", 90.370, 526.112], ["M9", 90.370, 528.112],
  # bump at (140.320, 35.112)
  ["M9", 133.570, 28.112], ["M9", 133.570, 30.112], ["M9", 133.570, 32.112], ["M9", 133.570, 34.112], ["M9", 133.570, 36.112], ["M9", 133.570, 38.112], ["M9", 133.570, 40.112], ["M9", 133.570, 42.112],
  ["M9", 138.970, 28.112], ["M9", 138.970, 30.112], ["M9", 138.970, 32.112], ["M9", 138.970, 34.112], ["M9", 138.970, 36.112], ["M9", 138.970, 38.112], ["M9", 138.970, 40.112], ["M9", 138.970, 42.112],
  ["M9", 144.370, 28.112], ["M9", 144.370, 30.112], ["M9", 144.370, 32.112], ["M9", 144.370, 34.112], ["M9", 144.370, 36.112], ["M9", 144.370, 38.112], ["M9", 144.370, 40.112], ["M9", 144.370, 42.112],
  # bump at (140.320, 143.112)
  ["M9", 133.570, 136.112], ["M9", 133.570, 138.112], ["M9", 133.570, 140.112], ["M9", 133.570, 142.112], ["M9", 133.570, 144.112], ["M9", 133.570, 146.112], ["M9", 133.570, 148.112], ["M9", 133.570, 150.112],
  ["M9", 138.970, 136.112], ["M9", 138.970, 138.112], ["M9", 138.970, 140.112], ["M9", 138.970, 142.112], ["M9", 138.970, 144.112], ["M9", 138.970, 146.112], ["M9", 138.970, 148.112], ["M9", 138.970, 150.112],
  ["M9", 144.370, 136.112], ["M9", 144.370, 138.112], ["M9", 144.370, 140.112], ["M9", 144.370, 142.112], ["M9", 144.370, 144.112], ["M9", 144.370, 146.112], ["M9", 144.370, 148.112], ["M9", 144.370, 150.112],
  # bump at (140.320, 251.112)
  ["M9", 133.570, 244.112], ["M9", 133.570, 246.112], ["M9", 133.570, 248.112], ["M9", 133.570, 250.112], ["M9", 133.570, 252.112], ["M9", 133.570, 254.112], ["M9", 133.570, 256.112], ["M9", 133.570, 258.112],
  ["M9", 138.970, 244.112], ["M9", 138.970, 246.112], ["M9", 138.970, 248.112], ["M9", 138.970, 250.112], ["M9", 138.970, 252.112], ["M9", 138.970, 254.112], ["M9", 138.970, 256.112], ["M9", 138.970, 258.112],
  ["M9", 144.370, 244.112], ["M9", 144.370, 246.112], ["M9", 144.370, 248.112], ["M9", 144.370, 250.112], ["M9", 144.370, 252.112], ["M9", 144.370, 254.112], ["M9", 144.370, 256.112], ["M9", 144.370, 258.112],
  # bump at (140.320, 359.112)
  ["M9", 133.570, 352.112], ["M9", 133.570, 354.112], ["M9", 133.570, 356.112], ["M9", 133.570, 358.112], ["M9", 133.570, 360.112], ["M9", 133.570, 362.112], ["M9", 133.570, 364.112], ["M9", 133.570, 366.112],
  ["M9", 138.970, 352.112], ["M9", 138.970, 354.112], ["M9", 138.970, 356.112], ["M9", 138.970, 358.112], ["M9", 138.970, 360.112], ["M9", 138.970, 362.112], ["M9", 138.970, 364.112], ["M9", 138.970, 366.112],
  ["M9", 144.370, 352.112], ["M9", 144.370, 354.112], ["M9", 144.370, 356.112], ["M9", 144.370, 358.112], ["M9", 144.370, 360.112], ["M9", 144.370, 362.112], ["M9", 144.370, 364.112], ["M9", 144.370, 366.112],
  # bump at (140.320, 467.112)
  ["M9", 133.570, 460.112], ["M9", 133.570, 462.112], ["M9", 133.570, 464.112], ["M9", 133.570, 466.112], ["M9", 133.570, 468.112], ["M9", 133.570, 470.112], ["M9", 133.570, 472.112], ["M9", 133.570, 474.112],
  ["M9", 138.970, 460.112], ["M9", 138.970, 462.112], ["M9", 138.970, 464.112], ["M9", 138.970, 466.112], ["M9", 138.970, 468.112], ["M9", 138.970, 470.112], ["M9", 138.970, 472.112], ["M9", 138.970, 474.112],
  ["M9", 144.370, 460.112], ["M9", 144.370, 462.112], ["M9", 144.370, 464.112], ["M9", 144.370, 466.112], ["M9", 144.370, 468.112], ["M9", 144.370, 470.112], ["M9", 144.370, 472.112], ["M9", 144.370, 474.112],
  # bump at (194.320, 89.112)
  ["M9", 187.570, 82.112], ["M9", 187.570, 84.112], ["M9", 187.570, 86.112], ["M9", 187.570, 88.112], ["M9", 187.570, 90.112], ["M9", 187.570, 92.112], ["M9", 187.570, 94.112], ["M9", 187.570, 96.112],
  ["M9", 192.970, 82.112], ["M9", 192.970, 84.112], ["M9", 192.970, 86.112], ["M9", 192.970, 88.112], ["M9", 192.970, 90.112], ["M9", 192.970, 92.112], ["M9", 192.970, 94.112], ["M9", 192.970, 96.112],
  ["M9", 198.370, 82.112], ["M9", 198.370, 84.112], ["M9", 198.370, 86.112], ["M9", 198.370, 88.112], ["M9", 198.370, 90.112], ["M9", 198.370, 92.112], ["M9", 198.370, 94.112], ["M9", 198.370, 96.112],
  # bump at (194.320, 197.112)
  ["M9", 187.570, 190.112], ["M9", 187.570, 192.112], ["M9", 187.570, 194.112], ["M9", 187.570, 196.112], ["M9", 187.570, 198.112], ["M9", 187.570, 200.112], ["M9", 187.570, 202.112], ["M9", 187.570, 204.112],
  ["M9", 192.970, 190.112], ["M9", 192.970, 192.112], ["M9", 192.970, 194.112], ["M9", 192.970, 196.112], ["M9", 192.970, 198.112], ["M9", 192.970, 200.112], ["M9", 192.970, 202.112], ["M9", 192.970, 204.112],
  ["M9", 198.370, 190.112], ["M9", 198.370, 192.112], ["M9", 198.370, 194.112], ["M9", 198.370, 196.112], ["M9", 198.370, 198.112], ["M9", 198.370, 200.112], ["M9", 198.370, 202.112], ["M9", 198.370, 204.112],
  # bump at (194.320, 305.112)
  ["M9", 187.570, 298.112], ["M9", 187.570, 300.112], ["M9", 187.570, 302.112], ["M9", 187.570, 304.112], ["M9", 187.570, 306.112], ["M9", 187.570, 308.112], ["M9", 187.570, 310.112], ["M9", 187.570, 312.112],
  ["M9", 192.970, 298.112], ["M9", 192.970, 300.112], ["M9", 192.970, 302.112], ["M9", 192.970, 304.112], ["M9", 192.970, 306.112], ["M9", 192.970, 308.112], ["M9", 192.970, 310.112], ["M9", 192.970, 312.112],
  ["M9", 198.370, 298.112], ["M9", 198.370, 300.112], ["M9", 198.370, 302.112], ["M9", 198.370, 304.112], ["M9", 198.370, 306.112], ["M9", 198.370, 308.112], ["M9", 198.370, 310.112], ["M9", 198.370, 312.112],
  # bump at (194.320, 413.112)
  ["M9", 187.570, 406.112], ["M9", 187.570, 408.112], ["M9", 187.570, 410.112], ["M9", 187.570, 412.112], ["M9", 187.570, 414.112], ["M9", 187.570, 416.112], ["M9", 187.570, 418.112], ["M9", 187.570, 420.112],
  ["M9", 192.970, 406.112], ["M9", 192.970, 408.112], ["M9", 192.970, 410.112], ["M9", 192.970, 412.112], ["M9", 192.970, 414.112], ["M9", 192.970, 416.112], ["M9", 192.970, 418.112], ["M9", 192.970, 420.112],
  ["M9", 198.370, 406.112], ["M9", 198.370, 408.112], ["M9", 198.370, 410.112], ["M9", 198.370, 412.112], ["M9", 198.370, 414.112], ["M9", 198.370, 416.112], ["M9", 198.370, 418.112], ["M9", 198.370, 420.112],
  # bump at (194.320, 521.112)
  ["M9", 187.570, 514.112], ["M9", 187.570, 516.112], ["M9", 187.570, 518.112], ["M9", 187.570, 520.112], ["M9", 187.570, 522.112], ["M9", 187.570, 524.112], ["M9", 187.570, 526.112], ["M9", 187.570, 528.112],
  ["M9", 192.970, 514.112], ["M9", 192.970, 516.112], ["M9", 192.970, 518.112], ["M9", 192.970, 520.112], ["M9", 192.970, 522.112], ["M9", 192.970, 524.112], ["M9", 192.970, 526.112], ["M9", 192.970, 528.112],
  ["M9", 198.370, 514.112], ["M9", 198.370, 516.112], ["M9", 198.370, 518.112], ["M9", 198.370, 520.112], ["M9", 198.370, 522.112], ["M9", 198.370, 524.112], ["M9", 198.370, 526.112], ["M9", 198.370, 528.112],
  # bump at (248.320, 35.112)
  ["M9", 241.570, 28.112], ["M9", 241.570, 30.112], ["M9", 241.570, 32.112], ["M9", 241.570, 34.112], ["M9", 241.570, 36.112], ["M9", 241.570, 38.112], ["M9", 241.570, 40.112], ["M9", 241.570, 42.112],
  ["M9", 246.970, 28.112], ["M9", 246.970, 30.112], ["M9", 246.970, 32.112], ["M9", 246.970, 34.112], ["M9", 246.970, 36.112], ["M9", 246.970, 38.112], ["M9", 246.970, 40.112], ["M9", 246.970, 42.112],
  ["M9", 252.370, 28.112], ["M9", 252.370, 30.112], ["M9", 252.370, 32.112], ["M9", 252.370, 34.112], ["M9", 252.370, 36.112], ["M9", 252.370, 38.112], ["M9", 252.370, 40.112], ["M9", 252.370, 42.112],
  # bump at (248.320, 143.112)
  ["M9", 241.570, 136.112], ["M9", 241.570, 138.112], ["M9", 241.570, 140.112], ["M9", 241.570, 142.112], ["M9", 241.570, 144.112], ["M9", 241.570, 146.112], ["M9", 241.570, 148.112], ["M9", 241.570, 150.112],
  ["M9", 246.970, 136.112], ["M9", 246.970, 138.112], ["M9", 246.970, 140.112], ["M9", 246.970, 142.112], ["M9", 246.970, 144.112], ["M9", 246.970, 146.112], ["M9", 246.970, 148.112], ["M9", 246.970, 150.112],
  ["M9", 252.370, 136.112], ["M9", 252.370, 138.112], ["M9", 252.370, 140.112], ["M9", 252.370, 142.112], ["M9", 252.370, 144.112], ["M9", 252.370, 146.112], ["M9", 252.370, 148.112], ["M9", 252.370, 150.112],
  # bump at (248.320, 251.112)
  ["M9", 241.570, 244.112], ["M9", 241.570, 246.112], ["M9", 241.570, 248.112], ["M9", 241.570, 250.112], ["M9", 241.570, 252.112], ["M9", 241.570, 254.112], ["M9", 241.570, 256.112], ["M9", 241.570, 258.112],
  ["M9", 246.970, 244.112], ["M9", 246.970, 246.112], ["M9", 246.970, 248.112], ["M9", 246.970, 250.112], ["M9", 246.970, 252.112], ["M9", 246.970, 254.112], ["M9", 246.970, 256.112], ["M9", 246.970, 258.112],
  ["M9", 252.370, 244.112], ["M9", 252.370, 246.112], ["M9", 252.370, 248.112], ["M9", 252.370, 250.112], ["M9", 252.370, 252.112], ["M9", 252.370, 254.112], ["M9", 252.370, 256.112], ["M9", 252.370, 258.112],
  # bump at (248.320, 359.112)
  ["M9", 241.570, 352.112], ["M9", 241.570, 354.112], ["M9", 241.570, 356.112], ["M9", 241.570, 358.112], ["M9", 241.570, 360.112], ["M9", 241.570, 362.112], ["M9", 241.570, 364.112], ["M9", 241.570, 366.112],
  ["M9", 246.970, 352.112], ["M9", 246.970, 354.112], ["M9", 246.970, 356.112], ["M9", 246.970, 358.112], ["M9", 246.970, 360.112], ["M9", 246.970, 362.112], ["M9", 246.970, 364.112], ["M9", 246.970, 366.112],
  ["M9", 252.370, 352.112], ["M9", 252.370, 354.112], ["M9", 252.370, 356.112], ["M9", 252.370, 358.112], ["M9", 252.370, 360.112], ["M9", 252.370, 362.112], ["M9", 252.370, 364.112], ["M9", 252.370, 366.112],
  # bump at (248.320, 467.112)
  ["M9", 241.570, 460.112], ["M9", 241.570, 462.112], ["M9", 241.570, 464.112], ["M9", 241.570, 466.112], ["M9", 241.570, 468.112], ["M9", 241.570, 470.112], ["M9", 241.570, 472.112], ["M9", 241.570, 474.112],
  ["M9", 246.970, 460.112], ["M9", 246.970, 462.112], ["M9", 246.970, 464.112], ["M9", 246.970, 466.112], ["M9", 246.970, 468.112], ["M9", 246.970, 470.112], ["M9", 246.970, 472.112], ["M9", 246.970, 474.112],
  ["M9", 252.370, 460.112], ["M9", 252.370, 462.112], ["M9", 252.370, 464.112], ["M9", 252.370, 466.112], ["M9", 252.370, 468.112], ["M9", 252.370, 470.112], ["M9", 252.370, 472.112], ["M9", 252.370, 474.112],
  # bump at (302.320, 89.112)
  ["M9", 295.570, 82.112], ["M9", 295.570, 84.112], ["M9", 295.570, 86.112], ["M9", 295.570, 88.112], ["M9", 295.570, 90.112], ["M9", 295.570, 92.112], ["M9", 295.570, 94.112], ["M9", 295.570, 96.112],
  ["M9", 300.970, 82.112], ["M9", 300.970, 84.112], ["M9", 300.970, 86.112], ["M9", 300.970, 88.112], ["M9", 300.970, 90.112], ["M9", 300.970, 92.112], ["M9", 300.970, 94.112], ["M9", 300.970, 96.112],
  ["M9", 306.370, 82.112], ["M9", 306.370, 84.112], ["M9", 306.370, 86.112], ["M9", 306.370, 88.112], ["M9", 306.370, 90.112], ["M9", 306.370, 92.112], ["M9", 306.370, 94.112], ["M9", 306.370, 96.112],
  # bump at (302.320, 197.112)
  ["M9", 295.570, 190.112], ["M9", 295.570, 192.112], ["M9", 295.570, 194.112], ["M9", 295.570, 196.112], ["M9", 295.570, 198.112], ["M9", 295.570, 200.112], ["M9", 295.570, 202.112], ["M9", 295.570, 204.112],
  ["M9", 300.970, 190.112], ["M9", 300.970, 192.112], ["M9", 300.970, 194.112], ["M9", 300.970, 196.112], ["M9", 300.970, 198.112], ["M9", 300.970, 200.112], ["M9", 300.970, 202.112], ["M9", 300.970, 204.112],
  ["M9", 306.370, 190.112], ["M9", 306.370, 192.112], ["M9", 306.370, 194.112], ["M9", 306.370, 196.112], ["M9", 306.370, 198.112], ["M9", 306.370, 200.112], ["M9", 306.370, 202.112], ["M9", 306.370, 204.112],
  # bump at (302.320, 305.112)
  ["M9", 295.570, 298.112], ["M9", 295.570, 300.112], ["M9", 295.570, 302.112], ["M9", 295.570, 304.112], ["M9", 295.570, 306.112], ["M9", 295.570, 308.112], ["M9", 295.570, 310.112], ["M9", 295.570, 312.112],
  ["M9", 300.970, 298.112], ["M9", 300.970, 300.112], ["M9", 300.970, 302.112], ["M9", 300.970, 304.112], ["M9", 300.970, 306.112], ["M9", 300.970, 308.112], ["M9", 300.970, 310.112], ["M9", 300.970, 312.112],
  ["M9", 306.370, 298.112], ["M9", 306.370, 300.112], ["M9", 306.370, 302.112], ["M9", 306.370, 304.112], ["M9", 306.370, 306.112], ["M9", 306.370, 308.112], ["M9", 306.370, 310.112], ["M9", 306.370, 312.112],
  # bump at (302.320, 413.112)
  ["M9", 295.570, 406.112], ["M9", 295.570, 408.112], ["M9", 295.570, 410.112], ["M9", 295.570, 412.112], ["M9", 295.570, 414.112], ["M9", 295.570, 416.112], ["M9", 295.570, 418.112], ["M9", 295.570, 420.112],
  ["M9", 300.970, 406.112], ["M9", 300.970, 408.112], ["M9", 300.970, 410.112], ["M9", 300.970, 412.112], ["M9", 300.970, 414.112], ["M9", 300.970, 416.112], ["M9", 300.970, 418.112], ["M9", 300.970, 420.112],
  ["M9", 306.370, 406.112], ["M9", 306.370, 408.112], ["M9", 306.370, 410.112], ["M9", 306.370, 412.112], ["M9", 306.370, 414.112], ["M9", 306.370, 416.112], ["M9", 306.370, 418.112], ["M9", 306.370, 420.112],
  # bump at (302.320, 521.112)
  ["M9", 295.570, 514.112], ["M9", 295.570, 516.112], ["M9", 295.570, 518.112], ["M9", 295.570, 520.112], ["M9", 295.570, 522.112], ["M9", 295.570, 524.112], ["M9", 295.570, 526.112], ["M9", 295.570, 528.112],
  ["M9", 300.970, 514.112], ["M9", 300.970, 516.112], ["M9", 300.970, 518.112], ["M9", 300.970, 520.112], ["M9", 300.970, 522.112], ["M9", 300.970, 524.112], ["M9", 300.970, 526.112], ["M9", 300.970, 528.112],
  ["M9", 306.370, 514.112], ["M9", 306.370, 516.112], ["M9", 306.370, 518.112], ["M9", 306.370, 520.112], ["M9", 306.370, 522.112], ["M9", 306.370, 524.112], ["M9", 306.370, 526.112], ["M9", 306.370, 528.112],
]
sources.VSS = [
  # bump at (32.320, 89.112)
  ["M9", 28.270, 82.112], ["M9", 28.270, 84.112], ["M9", 28.270, 86.112], ["M9", 28.270, 88.112], ["M9", 28.270, 90.112], ["M9", 28.270, 92.112], ["M9", 28.270, 94.112], ["M9", 28.270, 96.112],
  ["M9", 33.670, 82.112], ["M9", 33.670, 84.112], ["M9", 33.670, 86.112], ["M9", 33.670, 88.112], ["M9", 33.670, 90.112], ["M9", 33.670, 92.112], ["M9", 33.670, 94.112], ["M9", 33.670, 96.112],
  ["M9", 39.070, 82.112], ["M9", 39.070, 84.112], ["M9", 39.070, 86.112], ["M9", 39.070, 88.112], ["M9", 39.070, 90.112], ["M9", 39.070, 92.112], ["M9", 39.070, 94.112], ["M9", 39.070, 96.112],
  # bump at (32.320, 197.112)
  ["M9", 28.270, 190.112], ["M9", 28.270, 192.112], ["M9", 28.270, 194.112], ["M9", 28.270, 196.112], ["M9", 28.270, 198.112], ["M9", 28.270, 200.112], ["M9", 28.270, 202.112], ["M9", 28.270, 204.112],
  ["M9", 33.670, 190.112], ["M9", 33.670, 192.112], ["M9", 33.670, 194.112], ["M9", 33.670, 196.112], ["M9", 33.670, 198.112], ["M9", 33.670, 200.112], ["M9", 33.670, 202.112], ["M9", 33.670, 204.112],
  ["M9", 39.070, 190.112], ["M9", 39.070, 192.112], ["M9", 39.070, 194.112], ["M9", 39.070, 196.112], ["M9", 39.070, 198.112], ["M9", 39.070, 200.112], ["M9", 39.070, 202.112], ["M9", 39.070, 204.112],
  # bump at (32.320, 305.112)
  ["M9", 28.270, 298.112], ["M9", 28.270, 300.112], ["M9", 28.270, 302.112], ["M9", 28.270, 304.112], ["M9", 28.270, 306.112], ["M9", 28.270, 308.112], ["M9", 28.270, 310.112], ["M9", 28.270, 312.112],
  ["M9", 33.670, 298.112], ["M9", 33.670, 300.112], ["M9", 33.670, 302.112], ["M9", 33.670, 304.112], ["M9", 33.670, 306.112], ["M9", 33.670, 308.112], ["M9", 33.670, 310.112], ["M9", 33.670, 312.112],
  ["M9", 39.070, 298.112], ["M9", 39.070, 300.112], ["M9", 39.070, 302.112], ["M9", 39.070, 304.112], ["M9", 39.070, 306.112], ["M9", 39.070, 308.112], ["M9", 39.070, 310.112], ["M9", 39.070, 312.112],
  # bump at (32.320, 413.112)
  ["M9", 28.270, 406.112], ["M9", 28.270, 408.112], ["M9", 28.270, 410.112], ["M9", 28.270, 412.112], ["M9", 28.270, 414.112], ["M9", 28.270, 416.112], ["M9", 28.270, 418.112], ["M9", 28.270, 420.112],
  ["M9", 33.670, 406.112], ["M9", 33.670, 408.112], ["M9", 33.670, 410.112], ["M9", 33.670, 412.112], ["M9", 33.670, 414.112], ["M9", 33.670, 416.112], ["M9", 33.670, 418.112], ["M9", 33.670, 420.112],
  ["M9", 39.070, 406.112], ["M9", 39.070, 408.112], ["M9", 39.070, 410.112], ["M9", 39.070, 412.112], ["M9", 39.070, 414.112], ["M9", 39.070, 416.112], ["M9", 39.070, 418.112], ["M9", 39.070, 420.112],
  # bump at (32.320, 521.112)
  ["M9", 28.270, 514.112], ["M9", 28.270, 516.112], ["M9", 28.270, 518.112], ["M9", 28.270, 520.112], ["M9", 28.270, 522.112], ["M9", 28.270, 524.112], ["M9", 28.270, 526.112], ["M9", 28.270, 528.112],
  ["M9", 33.670, 514.112], ["M9", 33.670, 516.112], ["M9", 33.670, 518.112], ["M9", 33.670, 520.112], ["M9", 33.670, 522.112], ["M9", 33.670, 524.112], ["M9", 33.670, 526.112], ["M9", 33.670, 528.112],
  ["M9", 39.070, 514.112], ["M9", 39.070, 516.112], ["M9", 39.070, 518.112], ["M9", 39.070, 520.112], ["M9", 39.070, 522.112], ["M9", 39.070, 524.112], ["M9", 39.070, 526.112], ["M9", 39.070, 528.112],
  # bump at (86.320, 35.112)
  ["M9", 82.270, 28.112], ["M9", 82.270, 30.112], ["M9", 82.270, 32.112], ["M9", 82.270, 34.112], ["M9", 82.270, 36.112], ["M9", 82.270, 38.112], ["M9", 82.270, 40.112], ["M9", 82.270, 42.112],
  ["M9", 87.670, 28.112], ["M9", 87.670, 30.112], ["M9", 87.670, 32.112], ["M9", 87.670, 34.112], ["M9", 87.670, 36.112], ["M9", 87.670, 38.112], ["M9", 87.670, 40.112], ["M9", 87.670, 42.112],
  ["M9", 93.070, 28.112], ["M9", 93.070, 30.112], ["M9", 93.070, 32.112], ["M9", 93.070, 34.112], ["M9", 93.070, 36.112], ["M9", 93.070, 38.112], ["M9", 93.070, 40.112], ["M9", 93.070, 42.112],
  # bump at (86.320, 143.112)
  ["M9", 82.270, 136.112], ["M9", 82.270, 138.112], ["M9", 82.270, 140.112], ["M9", 82.270, 142.112], ["M9", 82.270, 144.112], ["M9", 82.270, 146.112], ["M9", 82.270, 148.112], ["M9", 82.270, 150.112],
  ["M9", 87.670, 136.112], ["M9", 87.670, 138.112], ["M9", 87.670, 140.112], ["M9", 87.670, 142.112], ["M9", 87.670, 144.112], ["M9", 87.670, 146.112], ["M9", 87.670, 148.112], ["M9", 87.670, 150.112],
  ["M9", 93.070, 136.112], ["M9", 93.070, 138.112], ["M9", 93.070, 140.112], ["M9", 93.070, 142.112], ["M9", 93.070, 144.112], ["M9", 93.070, 146.112], ["M9", 93.070, 148.112], ["M9", 93.070, 150.112],
  # bump at (86.320, 251.112)
  ["M9", 82.270, 244.112], ["M9", 82.270, 246.112], ["M9", 82.270, 248.112], ["M9", 82.270, 250.112], ["M9", 82.270, 252.112], ["M9", 82.270, 254.112], ["M9", 82.270, 256.112], ["M9", 82.270, 258.112],
  ["M9", 87.670, 244.112], ["M9", 87.670, 246.112], ["M9", 87.670, 248.112], ["M9", 87.670, 250.112], ["M9", 87.670, 252.112], ["M9", 87.670, 254.112], ["M9", 87.670, 256.112], ["M9", 87.670, 258.112],
  ["M9", 93.070, 244.112], ["M9", 93.070, 246.112], ["M9", 93.070, 248.112], ["M9", 93.070, 250.112], ["M9", 93.070, 252.112], ["M9", 93.070, 254.112], ["M9", 93.070, 256.112], ["M9", 93.070, 258.112],
  # bump at (86.320, 359.112)
  ["M9", 82.270, 352.112], ["M9", 82.270, 354.112], ["M9", 82.270, 356.112], ["M9", 82.270, 358.112], ["M9", 82.270, 360.112], ["M9", 82.270, 362.112], ["M9", 82.270, 364.112], ["M9", 82.270, 366.112],
  ["M9", 87.670, 352.112], ["M9", 87.670, 354.112], ["M9", 87.670, 356.112], ["M9", 87.670, 358.112], ["M9", 87.670, 360.112], ["M9", 87.670, 362.112], ["M9", 87.670, 364.112], ["M9", 87.670, 366.112],
  ["M9", 93.070, 352.112], ["M9", 93.070, 354.112], ["M9", 93.070, 356.112], ["M9", 93.070, 358.112], ["M9", 93.070, 360.112], ["M9", 93.070, 362.112], ["M9", 93.070, 364.112], ["M9", 93.070, 366.112],
  # bump at (86.320, 467.112)
  ["M9", 82.270, 460.112], ["M9", 82.270, 462.112], ["M9", 82.270, 464.112], ["M9", 82.270, 466.112], ["M9", 82.270, 468.112], ["M9", 82.270, 470.112], ["M9", 82.270, 472.112], ["M9", 82.270, 474.112],
  ["M9", 87.670, 460.112], ["M9", 87.670, 462.112], ["M9", 87.670, 464.112], ["M9", 87.670, 466.112], ["M9", 87.670, 468.112], ["M9", 87.670, 470.112], ["M9", 87.670, 472.112], ["M9", 87.670, 474.112],
  ["M9", 93.070, 460.112], ["M9", 93.070, 462.112], ["M9", 93.070, 464.112], ["M9", 93.070, 466.112], ["M9", 93.070, 468.112], ["M9", 93.070, 470.112], ["M9", 93.070, 472.112], ["M9", 93.070, 474.112],
  # bump at (140.320, 89.112)
  ["M9", 136.270, 82.112], ["M9", 136.270, 84.112], ["M9", 136.270, 86.112], ["M9", 136.270, 88.112], ["M9", 136.270, 90.112], ["M9", 136.270, 92.112], ["M9", 136.270, 94.112], ["M9", 136.270, 96.112],
  ["M9", 141.670, 82.112], ["M9", 141.670, 84.112], ["M9", 141.670, 86.112], ["M9", 141.670, 88.112], ["M9", 141.670, 90.112], ["M9", 141.670, 92.112], ["M9", 141.670, 94.112], ["M9", 141.670, 96.112],
  ["M9", 147.070, 82.112], ["M9", 147.070, 84.112], ["M9", 147.070, 86.112], ["M9", 147.070, 88.112], ["M9", 147.070, 90.112], ["M9", 147.070, 92.112], ["M9", 147.070, 94.112], ["M9", 147.070, 96.112],
  # bump at (140.320, 197.112)
  ["M9", 136.270, 190.112], ["M9", 136.270, 192.112], ["M9", 136.270, 194.112], ["M9", 136.270, 196.112], ["M9", 136.270, 198.112], ["M9", 136.270, 200.112], ["M9", 136.270, 202.112], ["M9", 136.270, 204.112],
  ["M9", 141.670, 190.112], ["M9", 141.670, 192.112], ["M9", 141.670, 194.112], ["M9", 141.670, 196.112], ["M9", 141.670, 198.112], ["M9", 141.670, 200.112], ["M9", 141.670, 202.112], ["M9", 141.670, 204.112],
  ["M9", 147.070, 190.112], ["M9", 147.070, 192.112], ["M9", 147.070, 194.112], ["M9", 147.070, 196.112], ["M9", 147.070, 198.112], ["M9", 147.070, 200.112], ["M9", 147.070, 202.112], ["M9", 147.070, 204.112],
  # bump at (140.320, 305.112)
  ["M9", 136.270, 298.112], ["M9", 136.270, 300.112], ["M9", 136.270, 302.112], ["M9", 136.270, 304.112], ["M9", 136.270, 306.112], ["M9", 136.270, 308.112], ["M9", 136.270, 310.112], ["M9", 136.270, 312.112],
  ["M9", 141.670, 298.112], ["M9", 141.670, 300.112], ["M9", 141.670, 302.112], ["M9", 141.670, 304.112], ["M9", 141.670, 306.112], ["M9", 141.670, 308.112], ["M9", 141.670, 310.112], ["M9", 141.670, 312.112],
  ["M9", 147.070, 298.112], ["M9", 147.070, 300.112], ["M9", 147.070, 302.112], ["M9", 147.070, 304.112], ["M9", 147.070, 306.112], ["M9", 147.070, 308.112], ["M9", 147.070, 310.112], ["M9", 147.070, 312.112],
  # bump at (140.320, 413.112)
  ["M9", 136.270, 406.112], ["M9", 136.270, 408.112], ["M9", 136.270, 410.112], ["M9", 136.270, 412.112], ["M9", 136.270, 414.112], ["M9", 136.270, 416.112], ["M9", 136.270, 418.112], ["M9", 136.270, 420.112],
  ["M9", 141.670, 406.112], ["M9", 141.670, 408.112], ["M9", 141.670, 410.112], ["M9", 141.670, 412.112], ["M9", 141.670, 414.112], ["M9", 141.670, 416.112], ["M9", 141.670, 418.112], ["M9", 141.670, 420.112],
  ["M9", 147.070, 406.112], ["M9", 147.070, 408.112], ["M9", 147.070, 410.112], ["M9", 147.070, 412.112], ["M9", 147.070, 414.112], ["M9", 147.070, 416.112], ["M9", 147.070, 418.112], ["M9", 147.070, 420.112],
  # bump at (140.320, 521.112)
  ["M9", 136.270, 514.112], ["M9", 136.270, 516.112], ["M9", 136.270, 518.112], ["M9", 136.270, 520.112], ["M9", 136.270, 522.112], ["M9", 136.270, 524.112], ["M9", 136.270, 526.112], ["M9", 136.270, 528.112],
  ["M9", 141.670, 514.112], ["M9", 141.670, 516.112], ["M9", 141.670, 518.112], ["M9", 141.670, 520.112], ["M9", 141.670, 522.112], ["M9", 141.670, 524.112], ["M9", 141.670, 526.112], ["M9", 141.670, 528.112],
  ["M9", 147.070, 514.112], ["M9", 147.070, 516.112], ["M9", 147.070, 518.112], ["M9", 147.070, 520.112], ["M9", 147.070, 522.112], ["M9", 147.070, 524.112], ["M9", 147.070, 526.112], ["M9", 147.070, 528.112],
  # bump at (194.320, 35.112)
  ["M9", 190.270, 28.112], ["M9", 190.270, 30.112], ["M9", 190.270, 32.112], ["M9", 190.270, 34.112], ["M9", 190.270, 36.112], ["M9", 190.270, 38.112], ["M9", 190.270, 40.112], ["M9", 190.270, 42.112],
  ["M9", 195.670, 28.112], ["M9", 195.670, 30.112], ["M9", 195.670, 32.112], ["M9", 195.670, 34.112], ["M9", 195.670, 36.112], ["M9", 195.670, 38.112], ["M9", 195.670, 40.112], ["M9", 195.670, 42.112],
  ["M9", 201.070, 28.112], ["M9", 201.070, 30.112], ["M9", 201.070, 32.112], ["M9", 201.070, 34.112], ["M9", 201.070, 36.112], ["M9", 201.070, 38.112], ["M9", 201.070, 40.112], ["M9", 201.070, 42.112],
  # bump at (194.320, 143.112)
  ["M9", 190.270, 136.112], ["M9", 190.270, 138.112], ["M9", 190.270, 140.112], ["M9", 190.270, 142.112], ["M9", 190.270, 144.112], ["M9", 190.270, 146.112], ["M9", 190.270, 148.112], ["M9", 190.270, 150.112],
  ["M9", 195.670, 136.112], ["M9", 195.670, 138.112], ["M9", 195.670, 140.112], ["M9", 195.670, 142.112], ["M9", 195.670, 144.112], ["M9", 195.670, 146.112], ["M9", 195.670, 148.112], ["M9", 195.670, 150.112],
  ["M9", 201.070, 136.112], ["M9", 201.070, 138.112], ["M9", 201.070, 140.112], ["M9", 201.070, 142.112], ["M9", 201.070, 144.112], ["M9", 201.070, 146.112], ["M9", 201.070, 148.112], ["M9", 201.070, 150.112],
  # bump at (194.320, 251.112)
  ["M9", 190.270, 244.112], ["M9", 190.270, 246.112], ["M9", 190.270, 248.112], ["M9", 190.270, 250.112], ["M9", 190.270, 252.112], ["M9", 190.270, 254.112], ["M9", 190.270, 256.112], ["M9", 190.270, 258.112],
  ["M9", 195.670, 244.112], ["M9", 195.670, 246.112], ["M9", 195.670, 248.112], ["M9", 195.670, 250.112], ["M9", 195.670, 252.112], ["M9", 195.670, 254.112], ["M9", 195.670, 256.112], ["M9", 195.670, 258.112],
  ["M9", 201.070, 244.112], ["M9", 201.070, 246.112], ["M9", 201.070, 248.112], ["M9", 201.070, 250.112], ["M9", 201.070, 252.112], ["M9", 201.070, 254.112], ["M9", 201.070, 256.112], ["M9", 201.070, 258.112],
  # bump at (194.320, 359.112)
  ["M9", 190.270, 352.112], ["M9", 190.270, 354.112], ["M9", 190.270, 356.112], ["M9", 190.270, 358.112], ["M9", 190.270, 360.112], ["M9", 190.270, 362.112], ["M9", 190.270, 364.112], ["M9", 190.270, 366.112],
  ["M9", 195.670, 352.112], ["M9", 195.670, 354.112], ["M9", 195.670, 356.112], ["M9", 195.670, 358.112], ["M9", 195.670, 360.112], ["M9", 195.670, 362.112], ["M9", 195.670, 364.112], ["M9", 195.670, 366.112],
  ["M9", 201.070, 352.112], ["M9", 201.070, 354.112], ["M9", 201.070, 356.112], ["M9", 201.070, 358.112], ["M9", 201.070, 360.112], ["M9", 201.070, 362.112], ["M9", 201.070, 364.112], ["M9", 201.070, 366.112],
  # bump at (194.320, 467.112)
  ["M9", 190.270, 460.112], ["M9", 190.270, 462.112], ["M9", 190.270, 464.112], ["M9", 190.270, 466.112], ["M9", 190.270, 468.112], ["M9", 190.270, 470.112], ["M9", 190.270, 472.112], ["M9", 190.270, 474.112],
  ["M9", 195.670, 460.112], ["M9", 195.670, 462.112], ["M9", 195.670, 464.112], ["M9", 195.670, 466.112], ["M9", 195.670, 468.112], ["M9", 195.670, 470.112], ["M9", 195.670, 472.112], ["M9", 195.670, 474.112],
  ["M9", 201.070, 460.112], ["M9", 201.070, 462.112], ["M9", 201.070, 464.112], ["M9", 201.070, 466.112], ["M9", 201.070, 468.112], ["M9", 201.070, 470.112], ["M9", 201.070, 472.112], ["M9", 201.070, 474.112],
  # bump at (248.320, 89.112)
  ["M9", 244.270, 82.112], ["M9", 244.270, 84.112], ["M9", 244.270, 86.112], ["M9", 244.270, 88.112], ["M9", 244.270, 90.112], ["M9", 244.270, 92.112], ["M9", 244.270, 94.112], ["M9", 244.270, 96.112],
  ["M9", 249.670, 82.112], ["M9", 249.670, 84.112], ["M9", 249.670, 86.112], ["M9", 249.670, 88.112], ["M9", 249.670, 90.112], ["M9", 249.670, 92.112], ["M9", 249.670, 94.112], ["M9", 249.670, 96.112],
  ["M9", 255.070, 82.112], ["M9", 255.070, 84.112], ["M9", 255.070, 86.112], ["M9", 255.070, 88.112], ["M9", 255.070, 90.112], ["M9", 255.070, 92.112], ["M9", 255.070, 94.112], ["M9", 255.070, 96.112],
  # bump at (248.320, 197.112)
  ["M9", 244.270, 190.112], ["M9", 244.270, 192.112], ["M9", 244.270, 194.112], ["M9", 244.270, 196.112], ["M9", 244.270, 198.112], ["M9", 244.270, 200.112], ["M9", 244.270, 202.112], ["M9", 244.270, 204.112],
  ["M9", 249.670, 190.112], ["M9", 249.670, 192.112], ["M9", 249.670, 194.112], ["M9", 249.670, 196.112], ["M9", 249.670, 198.112], ["M9", 249.670, 200.112], ["M9", 249.670, 202.112], ["M9", 249.670, 204.112],
  ["M9", 255.070, 190.112], ["M9", 255.070, 192.112], ["M9", 255.070, 194.112], ["M9", 255.070, 196.112], ["M9", 255.070, 198.112], ["M9", 255.070, 200.112], ["M9", 255.070, 202.112], ["M9", 255.070, 204.112],
  # bump at (248.320, 305.112)
  ["M9", 244.270, 298.112], ["M9", 244.270, 300.112], ["M9", 244.270, 302.112], ["M9", 244.270, 304.112], ["M9", 244.270, 306.112], ["M9", 244.270, 308.112], ["M9", 244.270, 310.112], ["M9", 244.270, 312.112],
  ["M9", 249.670, 298.112], ["M9", 249.670, 300.112], ["M9", 249.670, 302.112], ["M9", 249.670, 304.112], ["M9", 249.670, 306.112], ["M9", 249.670, 308.112], ["M9", 249.670, 310.112], ["M9", 249.670, 312.112],
  ["M9", 255.070, 298.112], ["M9", 255.070, 300.112], ["M9", 255.070, 302.112], ["M9", 255.070, 304.112], ["M9", 255.070, 306.112], ["M9", 255.070, 308.112], ["M9", 255.070, 310.112], ["M9", 255.070, 312.112],
  # bump at (248.320, 413.112)
  ["M9", 244.270, 406.112], ["M9", 244.270, 408.112], ["M9", 244.270, 410.112], ["M9", 244.270, 412.112], ["M9", 244.270, 414.112], ["M9", 244.270, 416.112], ["M9", 244.270, 418.112], ["M9", 244.270, 420.112],
  ["M9", 249.670, 406.112], ["M9", 249.670, 408.112], ["M9", 249.670, 410.112], ["M9", 249.670, 412.112], ["M9", 249.670, 414.112], ["M9", 249.670, 416.112], ["M9", 249.670, 418.112], ["M9", 249.670, 420.112],
  ["M9", 255.070, 406.112], ["M9", 255.070, 408.112], ["M9", 255.070, 410.112], ["M9", 255.070, 412.112], ["M9", 255.070, 414.112], ["M9", 255.070, 416.112], ["M9", 255.070, 418.112], ["M9", 255.070, 420.112],
  # bump at (248.320, 521.112)
  ["M9", 244.270, 514.112], ["M9", 244.270, 516.112], ["M9", 244.270, 518.112], ["M9", 244.270, 520.112], ["M9", 244.270, 522.112], ["M9", 244.270, 524.112], ["M9", 244.270, 526.112], ["M9", 244.270, 528.112],
  ["M9", 249.670, 514.112], ["M9", 249.670, 516.112], ["M9", 249.670, 518.112], ["M9", 249.670, 520.112], ["M9", 249.670, 522.112], ["M9", 249.670, 524.112], ["M9", 249.670, 526.112], ["M9", 249.670, 528.112],
  ["M9", 255.070, 514.112], ["M9", 255.070, 516.112], ["M9", 255.070, 518.112], ["M9", 255.070, 520.112], ["M9", 255.070, 522.112], ["M9", 255.070, 524.112], ["M9", 255.070, 526.112], ["M9", 255.070, 528.112],
  # bump at (302.320, 35.112)
  ["M9", 298.270, 28.112], ["M9", 298.270, 30.112], ["M9", 298.270, 32.112], ["M9", 298.270, 34.112], ["M9", 298.270, 36.112], ["M9", 298.270, 38.112], ["M9", 298.270, 40.112], ["M9", 298.270, 42.112],
  ["M9", 303.670, 28.112], ["M9", 303.670, 30.112], ["M9", 303.670, 32.112], ["M9", 303.670, 34.112], ["M9", 303.670, 36.112], ["M9", 303.670, 38.112], ["M9", 303.670, 40.112], ["M9", 303.670, 42.112],
  ["M9", 309.070, 28.112], ["M9", 309.070, 30.112], ["M9", 309.070, 32.112], ["M9", 309.070, 34.112], ["M9", 309.070, 36.112], ["M9", 309.070, 38.112], ["M9", 309.070, 40.112], ["M9", 309.070, 42.112],
  # bump at (302.320, 143.112)
  ["M9", 298.270, 136.112], ["M9", 298.270, 138.112], ["M9", 298.270, 140.112], ["M9", 298.270, 142.112], ["M9", 298.270, 144.112], ["M9", 298.270, 146.112], ["M9", 298.270, 148.112], ["M9", 298.270, 150.112],
  ["M9", 303.670, 136.112], ["M9", 303.670, 138.112], ["M9", 303.670, 140.112], ["M9", 303.670, 142.112], ["M9", 303.670, 144.112], ["M9", 303.670, 146.112], ["M9", 303.670, 148.112], ["M9", 303.670, 150.112],
  ["M9", 309.070, 136.112], ["M9", 309.070, 138.112], ["M9", 309.070, 140.112], ["M9", 309.070, 142.112], ["M9", 309.070, 144.112], ["M9", 309.070, 146.112], ["M9", 309.070, 148.112], ["M9", 309.070, 150.112],
  # bump at (302.320, 251.112)
  ["M9", 298.270, 244.112], ["M9", 298.270, 246.112], ["M9", 298.270, 248.112], ["M9", 298.270, 250.112], ["M9", 298.270, 252.112], ["M9", 298.270, 254.112], ["M9", 298.270, 256.112], ["M9", 298.270, 258.112],
  ["M9", 303.670, 244.112], ["M9", 303.670, 246.112], ["M9", 303.670, 248.112], ["M9", 303.670, 250.112], ["M9", 303.670, 252.112], ["M9", 303.670, 254.112], ["M9", 303.670, 256.112], ["M9", 303.670, 258.112],
  ["M9", 309.070, 244.112], ["M9", 309.070, 246.112], ["M9", 309.070, 248.112], ["M9", 309.070, 250.112], ["M9", 309.070, 252.112], ["M9", 309.070, 254.112], ["M9", 309.070, 256.112], ["M9", 309.070, 258.112],
  # bump at (302.320, 359.112)
  ["M9", 298.270, 352.112], ["M9", 298.270, 354.112], ["M9", 298.270, 356.112], ["M9", 298.270, 358.112], ["M9", 298.270, 360.112], ["M9", 298.270, 362.112], ["M9", 298.270, 364.112], ["M9", 298.270, 366.112],
  ["M9", 303.670, 352.112], ["M9", 303.670, 354.112], ["M9", 303.670, 356.112], ["M9", 303.670, 358.112], ["M9", 303.670, 360.112], ["M9", 303.670, 362.112], ["M9", 303.670, 364.112], ["M9", 303.670, 366.112],
  ["M9", 309.070, 352.112], ["M9", 309.070, 354.112], ["M9", 309.070, 356.112], ["M9", 309.070, 358.112], ["M9", 309.070, 360.112], ["M9", 309.070, 362.112], ["M9", 309.070, 364.112], ["M9", 309.070, 366.112],
  # bump at (302.320, 467.112)
  ["M9", 298.270, 460.112], ["M9", 298.270, 462.112], ["M9", 298.270, 464.112], ["M9", 298.270, 466.112], ["M9", 298.270, 468.112], ["M9", 298.270, 470.112], ["M9", 298.270, 472.112], ["M9", 298.270, 474.112],
  ["M9", 303.670, 460.112], ["M9", 303.670, 462.112], ["M9", 303.670, 464.112], ["M9", 303.670, 466.112], ["M9", 303.670, 468.112], ["M9", 303.670, 470.112], ["M9", 303.670, 472.112], ["M9", 303.670, 474.112],
  ["M9", 309.070, 460.112], ["M9", 309.070, 462.112], ["M9", 309.070, 464.112], ["M9", 309.070, 466.112], ["M9", 309.070, 468.112], ["M9", 309.070, 470.112], ["M9", 309.070, 472.112], ["M9", 309.070, 474.112],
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
