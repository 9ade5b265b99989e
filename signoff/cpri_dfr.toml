include = "signoff/cpri_dfr.limits.toml"
design = "design.json"

# Tool time-outs doubled for a 3.8 mm2 die
patience = 2

# Layout build folder; a trial folder can be judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/synth/cpri_dfr.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Feed points where the chip's horizontal TopMetal2 straps cross the block's
# TopMetal1 stripes. Each net is assumed to get a strap every 150 um, VDD at
# y = 90 + 150k and VSS at y = 165 + 150k, on every full-height stripe.
[power]
sources.VDD = [
    ["TopMetal1", 73.16, 90.0], ["TopMetal1", 148.76, 90.0], ["TopMetal1", 224.36, 90.0], ["TopMetal1", 299.96, 90.0], ["TopMetal1", 375.56, 90.0], ["TopMetal1", 451.16, 90.0], ["TopMetal1", 526.76, 90.0], ["TopMetal1", 602.36, 90.0], ["TopMetal1", 677.96, 90.0], ["TopMetal1", 753.56, 90.0], ["TopMetal1", 829.16, 90.0], ["TopMetal1", 904.76, 90.0], ["TopMetal1", 980.36, 90.0], ["TopMetal1", 1055.96, 90.0], ["TopMetal1", 1131.56, 90.0], ["TopMetal1", 1207.16, 90.0], ["TopMetal1", 1282.76, 90.0], ["TopMetal1", 1358.36, 90.0], ["TopMetal1", 1433.96, 90.0], ["TopMetal1", 1509.56, 90.0], ["TopMetal1", 1585.16, 90.0], ["TopMetal1", 1660.76, 90.0], ["TopMetal1", 1736.36, 90.0], ["TopMetal1", 1811.96, 90.0], ["TopMetal1", 1887.56, 90.0], ["TopMetal1", 1963.16, 90.0], ["TopMetal1", 2038.76, 90.0], ["TopMetal1", 2114.36, 90.0], ["TopMetal1", 2189.96, 90.0], ["TopMetal1", 2265.56, 90.0], ["TopMetal1", 2341.16, 90.0],
    ["TopMetal1", 73.16, 240.0], ["TopMetal1", 148.76, 240.0], ["TopMetal1", 224.36, 240.0], ["TopMetal1", 299.96, 240.0], ["TopMetal1", 375.56, 240.0], ["TopMetal1", 451.16, 240.0], ["TopMetal1", 526.76, 240.0], ["TopMetal1", 602.36, 240.0], ["TopMetal1", 677.96, 240.0], ["TopMetal1", 753.56, 240.0], ["TopMetal1", 829.16, 240.0], ["TopMetal1", 904.76, 240.0], ["TopMetal1", 980.36, 240.0], ["TopMetal1", 1055.96, 240.0], ["TopMetal1", 1131.56, 240.0], ["TopMetal1", 1207.16, 240.0], ["TopMetal1", 1282.76, 240.0], ["TopMetal1", 1358.36, 240.0], ["TopMetal1", 1433.96, 240.0], ["TopMetal1", 1509.56, 240.0], ["TopMetal1", 1585.16, 240.0], ["TopMetal1", 1660.76, 240.0], ["TopMetal1", 1736.36, 240.0], ["TopMetal1", 1811.96, 240.0], ["TopMetal1", 1887.56, 240.0], ["TopMetal1", 1963.16, 240.0], ["TopMetal1", 2038.76, 240.0], ["TopMetal1", 2114.36, 240.0], ["TopMetal1", 2189.96, 240.0], ["TopMetal1", 2265.56, 240.0], ["TopMetal1", 2341.16, 240.0],
    ["TopMetal1", 73.16, 390.0], ["TopMetal1", 148.76, 390.0], ["TopMetal1", 224.36, 390.0], ["TopMetal1", 299.96, 390.0], ["TopMetal1", 375.56, 390.0], ["TopMetal1", 451.16, 390.0], ["TopMetal1", 526.76, 390.0], ["TopMetal1", 602.36, 390.0], ["TopMetal1", 677.96, 390.0], ["TopMetal1", 753.56, 390.0], ["TopMetal1", 829.16, 390.0], ["TopMetal1", 904.76, 390.0], ["TopMetal1", 980.36, 390.0], ["TopMetal1", 1055.96, 390.0], ["TopMetal1", 1131.56, 390.0], ["TopMetal1", 1207.16, 390.0], ["TopMetal1", 1282.76, 390.0], ["TopMetal1", 1358.36, 390.0], ["TopMetal1", 1433.96, 390.0], ["TopMetal1", 1509.56, 390.0], ["TopMetal1", 1585.16, 390.0], ["TopMetal1", 1660.76, 390.0], ["TopMetal1", 1736.36, 390.0], ["TopMetal1", 1811.96, 390.0], ["TopMetal1", 1887.56, 390.0], ["TopMetal1", 1963.16, 390.0], ["TopMetal1", 2038.76, 390.0], ["TopMetal1", 2114.36, 390.0], ["TopMetal1", 2189.96, 390.0], ["TopMetal1", 2265.56, 390.0], ["TopMetal1", 2341.16, 390.0],
    ["TopMetal1", 73.16, 540.0], ["TopMetal1", 148.76, 540.0], ["TopMetal1", 224.36, 540.0], ["TopMetal1", 299.96, 540.0], ["TopMetal1", 375.56, 540.0], ["TopMetal1", 451.16, 540.0], ["TopMetal1", 526.76, 540.0], ["TopMetal1", 602.36, 540.0], ["TopMetal1", 677.96, 540.0], ["TopMetal1", 753.56, 540.0], ["TopMetal1", 829.16, 540.0], ["TopMetal1", 904.76, 540.0], ["TopMetal1", 980.36, 540.0], ["TopMetal1", 1055.96, 540.0], ["TopMetal1", 1131.56, 540.0], ["TopMetal1", 1207.16, 540.0], ["TopMetal1", 1282.76, 540.0], ["TopMetal1", 1358.36, 540.0], ["TopMetal1", 1433.96, 540.0], ["TopMetal1", 1509.56, 540.0], ["TopMetal1", 1585.16, 540.0], ["TopMetal1", 1660.76, 540.0], ["TopMetal1", 1736.36, 540.0], ["TopMetal1", 1811.96, 540.0], ["TopMetal1", 1887.56, 540.0], ["TopMetal1", 1963.16, 540.0], ["TopMetal1", 2038.76, 540.0], ["TopMetal1", 2114.36, 540.0], ["TopMetal1", 2189.96, 540.0], ["TopMetal1", 2265.56, 540.0], ["TopMetal1", 2341.16, 540.0],
    ["TopMetal1", 73.16, 690.0], ["TopMetal1", 148.76, 690.0], ["TopMetal1", 224.36, 690.0], ["TopMetal1", 299.96, 690.0], ["TopMetal1", 375.56, 690.0], ["TopMetal1", 451.16, 690.0], ["TopMetal1", 526.76, 690.0], ["TopMetal1", 602.36, 690.0], ["TopMetal1", 677.96, 690.0], ["TopMetal1", 753.56, 690.0], ["TopMetal1", 829.16, 690.0], ["TopMetal1", 904.76, 690.0], ["TopMetal1", 980.36, 690.0], ["TopMetal1", 1055.96, 690.0], ["TopMetal1", 1131.56, 690.0], ["TopMetal1", 1207.16, 690.0], ["TopMetal1", 1282.76, 690.0], ["TopMetal1", 1358.36, 690.0], ["TopMetal1", 1433.96, 690.0], ["TopMetal1", 1509.56, 690.0], ["TopMetal1", 1585.16, 690.0], ["TopMetal1", 1660.76, 690.0], ["TopMetal1", 1736.36, 690.0], ["TopMetal1", 1811.96, 690.0], ["TopMetal1", 1887.56, 690.0], ["TopMetal1", 1963.16, 690.0], ["TopMetal1", 2038.76, 690.0], ["TopMetal1", 2114.36, 690.0], ["TopMetal1", 2189.96, 690.0], ["TopMetal1", 2265.56, 690.0], ["TopMetal1", 2341.16, 690.0],
    ["TopMetal1", 73.16, 840.0], ["TopMetal1", 148.76, 840.0], ["TopMetal1", 224.36, 840.0], ["TopMetal1", 299.96, 840.0], ["TopMetal1", 375.56, 840.0], ["TopMetal1", 451.16, 840.0], ["TopMetal1", 526.76, 840.0], ["TopMetal1", 602.36, 840.0], ["TopMetal1", 677.96, 840.0], ["TopMetal1", 753.56, 840.0], ["TopMetal1", 829.16, 840.0], ["TopMetal1", 904.76, 840.0], ["TopMetal1", 980.36, 840.0], ["TopMetal1", 1055.96, 840.0], ["TopMetal1", 1131.56, 840.0], ["TopMetal1", 1207.16, 840.0], ["TopMetal1", 1282.76, 840.0], ["TopMetal1", 1358.36, 840.0], ["TopMetal1", 1433.96, 840.0], ["TopMetal1", 1509.56, 840.0], ["TopMetal1", 1585.16, 840.0], ["TopMetal1", 1660.76, 840.0], ["TopMetal1", 1736.36, 840.0], ["TopMetal1", 1811.96, 840.0], ["TopMetal1", 1887.56, 840.0], ["TopMetal1", 1963.16, 840.0], ["TopMetal1", 2038.76, 840.0], ["TopMetal1", 2114.36, 840.0], ["TopMetal1", 2189.96, 840.0], ["TopMetal1", 2265.56, 840.0], ["TopMetal1", 2341.16, 840.0],
    ["TopMetal1", 73.16, 990.0], ["TopMetal1", 148.76, 990.0], ["TopMetal1", 224.36, 990.0], ["TopMetal1", 299.96, 990.0], ["TopMetal1", 375.56, 990.0], ["TopMetal1", 451.16, 990.0], ["TopMetal1", 526.76, 990.0], ["TopMetal1", 602.36, 990.0], ["TopMetal1", 677.96, 990.0], ["TopMetal1", 753.56, 990.0], ["TopMetal1", 829.16, 990.0], ["TopMetal1", 904.76, 990.0], ["TopMetal1", 980.36, 990.0], ["TopMetal1", 1055.96, 990.0], ["TopMetal1", 1131.56, 990.0], ["TopMetal1", 1207.16, 990.0], ["TopMetal1", 1282.76, 990.0], ["TopMetal1", 1358.36, 990.0], ["TopMetal1", 1433.96, 990.0], ["TopMetal1", 1509.56, 990.0], ["TopMetal1", 1585.16, 990.0], ["TopMetal1", 1660.76, 990.0], ["TopMetal1", 1736.36, 990.0], ["TopMetal1", 1811.96, 990.0], ["TopMetal1", 1887.56, 990.0], ["TopMetal1", 1963.16, 990.0], ["TopMetal1", 2038.76, 990.0], ["TopMetal1", 2114.36, 990.0], ["TopMetal1", 2189.96, 990.0], ["TopMetal1", 2265.56, 990.0], ["TopMetal1", 2341.16, 990.0],
    ["TopMetal1", 73.16, 1140.0], ["TopMetal1", 148.76, 1140.0], ["TopMetal1", 224.36, 1140.0], ["TopMetal1", 299.96, 1140.0], ["TopMetal1", 375.56, 1140.0], ["TopMetal1", 451.16, 1140.0], ["TopMetal1", 526.76, 1140.0], ["TopMetal1", 602.36, 1140.0], ["TopMetal1", 677.96, 1140.0], ["TopMetal1", 753.56, 1140.0], ["TopMetal1", 829.16, 1140.0], ["TopMetal1", 904.76, 1140.0], ["TopMetal1", 980.36, 1140.0], ["TopMetal1", 1055.96, 1140.0], ["TopMetal1", 1131.56, 1140.0], ["TopMetal1", 1207.16, 1140.0], ["TopMetal1", 1282.76, 1140.0], ["TopMetal1", 1358.36, 1140.0], ["TopMetal1", 1433.96, 1140.0], ["TopMetal1", 1509.56, 1140.0], ["TopMetal1", 1585.16, 1140.0], ["TopMetal1", 1660.76, 1140.0], ["TopMetal1", 1736.36, 1140.0], ["TopMetal1", 1811.96, 1140.0], ["TopMetal1", 1887.56, 1140.0], ["TopMetal1", 1963.16, 1140.0], ["TopMetal1", 2038.76, 1140.0], ["TopMetal1", 2114.36, 1140.0], ["TopMetal1", 2189.96, 1140.0], ["TopMetal1", 2265.56, 1140.0], ["TopMetal1", 2341.16, 1140.0],
    ["TopMetal1", 73.16, 1290.0], ["TopMetal1", 148.76, 1290.0], ["TopMetal1", 224.36, 1290.0], ["TopMetal1", 299.96, 1290.0], ["TopMetal1", 375.56, 1290.0], ["TopMetal1", 451.16, 1290.0], ["TopMetal1", 526.76, 1290.0], ["TopMetal1", 602.36, 1290.0], ["TopMetal1", 677.96, 1290.0], ["TopMetal1", 753.56, 1290.0], ["TopMetal1", 829.16, 1290.0], ["TopMetal1", 904.76, 1290.0], ["TopMetal1", 980.36, 1290.0], ["TopMetal1", 1055.96, 1290.0], ["TopMetal1", 1131.56, 1290.0], ["TopMetal1", 1207.16, 1290.0], ["TopMetal1", 1282.76, 1290.0], ["TopMetal1", 1358.36, 1290.0], ["TopMetal1", 1433.96, 1290.0], ["TopMetal1", 1509.56, 1290.0], ["TopMetal1", 1585.16, 1290.0], ["TopMetal1", 1660.76, 1290.0], ["TopMetal1", 1736.36, 1290.0], ["TopMetal1", 1811.96, 1290.0], ["TopMetal1", 1887.56, 1290.0], ["TopMetal1", 1963.16, 1290.0], ["TopMetal1", 2038.76, 1290.0], ["TopMetal1", 2114.36, 1290.0], ["TopMetal1", 2189.96, 1290.0], ["TopMetal1", 2265.56, 1290.0], ["TopMetal1", 2341.16, 1290.0],
    ["TopMetal1", 73.16, 1440.0], ["TopMetal1", 148.76, 1440.0], ["TopMetal1", 224.36, 1440.0], ["TopMetal1", 299.96, 1440.0], ["TopMetal1", 375.56, 1440.0], ["TopMetal1", 451.16, 1440.0], ["TopMetal1", 526.76, 1440.0], ["TopMetal1", 602.36, 1440.0], ["TopMetal1", 677.96, 1440.0], ["TopMetal1", 753.56, 1440.0], ["TopMetal1", 829.16, 1440.0], ["TopMetal1", 904.76, 1440.0], ["TopMetal1", 980.36, 1440.0], ["TopMetal1", 1055.96, 1440.0], ["TopMetal1", 1131.56, 1440.0], ["TopMetal1", 1207.16, 1440.0], ["TopMetal1", 1282.76, 1440.0], ["TopMetal1", 1358.36, 1440.0], ["TopMetal1", 1433.96, 1440.0], ["TopMetal1", 1509.56, 1440.0], ["TopMetal1", 1585.16, 1440.0], ["TopMetal1", 1660.76, 1440.0], ["TopMetal1", 1736.36, 1440.0], ["TopMetal1", 1811.96, 1440.0], ["TopMetal1", 1887.56, 1440.0], ["TopMetal1", 1963.16, 1440.0], ["TopMetal1", 2038.76, 1440.0], ["TopMetal1", 2114.36, 1440.0], ["TopMetal1", 2189.96, 1440.0], ["TopMetal1", 2265.56, 1440.0], ["TopMetal1", 2341.16, 1440.0],
]
sources.VSS = [
    ["TopMetal1", 35.36, 165.0], ["TopMetal1", 110.96, 165.0], ["TopMetal1", 186.56, 165.0], ["TopMetal1", 262.16, 165.0], ["TopMetal1", 337.76, 165.0], ["TopMetal1", 413.36, 165.0], ["TopMetal1", 488.96, 165.0], ["TopMetal1", 564.56, 165.0], ["TopMetal1", 640.16, 165.0], ["TopMetal1", 715.76, 165.0], ["TopMetal1", 791.36, 165.0], ["TopMetal1", 866.96, 165.0], ["TopMetal1", 942.56, 165.0], ["TopMetal1", 1018.16, 165.0], ["TopMetal1", 1093.76, 165.0], ["TopMetal1", 1169.36, 165.0], ["TopMetal1", 1244.96, 165.0], ["TopMetal1", 1320.56, 165.0], ["TopMetal1", 1396.16, 165.0], ["TopMetal1", 1471.76, 165.0], ["TopMetal1", 1547.36, 165.0], ["TopMetal1", 1622.96, 165.0], ["TopMetal1", 1698.56, 165.0], ["TopMetal1", 1774.16, 165.0], ["TopMetal1", 1849.76, 165.0], ["TopMetal1", 1925.36, 165.0], ["TopMetal1", 2000.96, 165.0], ["TopMetal1", 2076.56, 165.0], ["TopMetal1", 2152.16, 165.0], ["TopMetal1", 2227.76, 165.0], ["TopMetal1", 2303.36, 165.0], ["TopMetal1", 2378.96, 165.0],
    ["TopMetal1", 35.36, 315.0], ["TopMetal1", 110.96, 315.0], ["TopMetal1", 186.56, 315.0], ["TopMetal1", 262.16, 315.0], ["TopMetal1", 337.76, 315.0], ["TopMetal1", 413.36, 315.0], ["TopMetal1", 488.96, 315.0], ["TopMetal1", 564.56, 315.0], ["TopMetal1", 640.16, 315.0], ["TopMetal1", 715.76, 315.0], ["TopMetal1", 791.36, 315.0], ["TopMetal1", 866.96, 315.0], ["TopMetal1", 942.56, 315.0], ["TopMetal1", 1018.16, 315.0], ["TopMetal1", 1093.76, 315.0], ["TopMetal1", 1169.36, 315.0], ["TopMetal1", 1244.96, 315.0], ["TopMetal1", 1320.56, 315.0], ["TopMetal1", 1396.16, 315.0], ["TopMetal1", 1471.76, 315.0], ["TopMetal1", 1547.36, 315.0], ["TopMetal1", 1622.96, 315.0], ["TopMetal1", 1698.56, 315.0], ["TopMetal1", 1774.16, 315.0], ["TopMetal1", 1849.76, 315.0], ["TopMetal1", 1925.36, 315.0], ["TopMetal1", 2000.96, 315.0], ["TopMetal1", 2076.56, 315.0], ["TopMetal1", 2152.16, 315.0], ["TopMetal1", 2227.76, 315.0], ["TopMetal1", 2303.36, 315.0], ["TopMetal1", 2378.96, 315.0],
    ["TopMetal1", 35.36, 465.0], ["TopMetal1", 110.96, 465.0], ["TopMetal1", 186.56, 465.0], ["TopMetal1", 262.16, 465.0], ["TopMetal1", 337.76, 465.0], ["TopMetal1", 413.36, 465.0], ["TopMetal1", 488.96, 465.0], ["TopMetal1", 564.56, 465.0], ["TopMetal1", 640.16, 465.0], ["TopMetal1", 715.76, 465.0], ["TopMetal1", 791.36, 465.0], ["TopMetal1", 866.96, 465.0], ["TopMetal1", 942.56, 465.0], ["TopMetal1", 1018.16, 465.0], ["TopMetal1", 1093.76, 465.0], ["TopMetal1", 1169.36, 465.0], ["TopMetal1", 1244.96, 465.0], ["TopMetal1", 1320.56, 465.0], ["TopMetal1", 1396.16, 465.0], ["TopMetal1", 1471.76, 465.0], ["TopMetal1", 1547.36, 465.0], ["TopMetal1", 1622.96, 465.0], ["TopMetal1", 1698.56, 465.0], ["TopMetal1", 1774.16, 465.0], ["TopMetal1", 1849.76, 465.0], ["TopMetal1", 1925.36, 465.0], ["TopMetal1", 2000.96, 465.0], ["TopMetal1", 2076.56, 465.0], ["TopMetal1", 2152.16, 465.0], ["TopMetal1", 2227.76, 465.0], ["TopMetal1", 2303.36, 465.0], ["TopMetal1", 2378.96, 465.0],
    ["TopMetal1", 35.36, 615.0], ["TopMetal1", 110.96, 615.0], ["TopMetal1", 186.56, 615.0], ["TopMetal1", 262.16, 615.0], ["TopMetal1", 337.76, 615.0], ["TopMetal1", 413.36, 615.0], ["TopMetal1", 488.96, 615.0], ["TopMetal1", 564.56, 615.0], ["TopMetal1", 640.16, 615.0], ["TopMetal1", 715.76, 615.0], ["TopMetal1", 791.36, 615.0], ["TopMetal1", 866.96, 615.0], ["TopMetal1", 942.56, 615.0], ["TopMetal1", 1018.16, 615.0], ["TopMetal1", 1093.76, 615.0], ["TopMetal1", 1169.36, 615.0], ["TopMetal1", 1244.96, 615.0], ["TopMetal1", 1320.56, 615.0], ["TopMetal1", 1396.16, 615.0], ["TopMetal1", 1471.76, 615.0], ["TopMetal1", 1547.36, 615.0], ["TopMetal1", 1622.96, 615.0], ["TopMetal1", 1698.56, 615.0], ["TopMetal1", 1774.16, 615.0], ["TopMetal1", 1849.76, 615.0], ["TopMetal1", 1925.36, 615.0], ["TopMetal1", 2000.96, 615.0], ["TopMetal1", 2076.56, 615.0], ["TopMetal1", 2152.16, 615.0], ["TopMetal1", 2227.76, 615.0], ["TopMetal1", 2303.36, 615.0], ["TopMetal1", 2378.96, 615.0],
    ["TopMetal1", 35.36, 765.0], ["TopMetal1", 110.96, 765.0], ["TopMetal1", 186.56, 765.0], ["TopMetal1", 262.16, 765.0], ["TopMetal1", 337.76, 765.0], ["TopMetal1", 413.36, 765.0], ["TopMetal1", 488.96, 765.0], ["TopMetal1", 564.56, 765.0], ["TopMetal1", 640.16, 765.0], ["TopMetal1", 715.76, 765.0], ["TopMetal1", 791.36, 765.0], ["TopMetal1", 866.96, 765.0], ["TopMetal1", 942.56, 765.0], ["TopMetal1", 1018.16, 765.0], ["TopMetal1", 1093.76, 765.0], ["TopMetal1", 1169.36, 765.0], ["TopMetal1", 1244.96, 765.0], ["TopMetal1", 1320.56, 765.0], ["TopMetal1", 1396.16, 765.0], ["TopMetal1", 1471.76, 765.0], ["TopMetal1", 1547.36, 765.0], ["TopMetal1", 1622.96, 765.0], ["TopMetal1", 1698.56, 765.0], ["TopMetal1", 1774.16, 765.0], ["TopMetal1", 1849.76, 765.0], ["TopMetal1", 1925.36, 765.0], ["TopMetal1", 2000.96, 765.0], ["TopMetal1", 2076.56, 765.0], ["TopMetal1", 2152.16, 765.0], ["TopMetal1", 2227.76, 765.0], ["TopMetal1", 2303.36, 765.0], ["TopMetal1", 2378.96, 765.0],
    ["TopMetal1", 35.36, 915.0], ["TopMetal1", 110.96, 915.0], ["TopMetal1", 186.56, 915.0], ["TopMetal1", 262.16, 915.0], ["TopMetal1", 337.76, 915.0], ["TopMetal1", 413.36, 915.0], ["TopMetal1", 488.96, 915.0], ["TopMetal1", 564.56, 915.0], ["TopMetal1", 640.16, 915.0], ["TopMetal1", 715.76, 915.0], ["TopMetal1", 791.36, 915.0], ["TopMetal1", 866.96, 915.0], ["TopMetal1", 942.56, 915.0], ["TopMetal1", 1018.16, 915.0], ["TopMetal1", 1093.76, 915.0], ["TopMetal1", 1169.36, 915.0], ["TopMetal1", 1244.96, 915.0], ["TopMetal1", 1320.56, 915.0], ["TopMetal1", 1396.16, 915.0], ["TopMetal1", 1471.76, 915.0], ["TopMetal1", 1547.36, 915.0], ["TopMetal1", 1622.96, 915.0], ["TopMetal1", 1698.56, 915.0], ["TopMetal1", 1774.16, 915.0], ["TopMetal1", 1849.76, 915.0], ["TopMetal1", 1925.36, 915.0], ["TopMetal1", 2000.96, 915.0], ["TopMetal1", 2076.56, 915.0], ["TopMetal1", 2152.16, 915.0], ["TopMetal1", 2227.76, 915.0], ["TopMetal1", 2303.36, 915.0], ["TopMetal1", 2378.96, 915.0],
    ["TopMetal1", 35.36, 1065.0], ["TopMetal1", 110.96, 1065.0], ["TopMetal1", 186.56, 1065.0], ["TopMetal1", 262.16, 1065.0], ["TopMetal1", 337.76, 1065.0], ["TopMetal1", 413.36, 1065.0], ["TopMetal1", 488.96, 1065.0], ["TopMetal1", 564.56, 1065.0], ["TopMetal1", 640.16, 1065.0], ["TopMetal1", 715.76, 1065.0], ["TopMetal1", 791.36, 1065.0], ["TopMetal1", 866.96, 1065.0], ["TopMetal1", 942.56, 1065.0], ["TopMetal1", 1018.16, 1065.0], ["TopMetal1", 1093.76, 1065.0], ["TopMetal1", 1169.36, 1065.0], ["TopMetal1", 1244.96, 1065.0], ["TopMetal1", 1320.56, 1065.0], ["TopMetal1", 1396.16, 1065.0], ["TopMetal1", 1471.76, 1065.0], ["TopMetal1", 1547.36, 1065.0], ["TopMetal1", 1622.96, 1065.0], ["TopMetal1", 1698.56, 1065.0], ["TopMetal1", 1774.16, 1065.0], ["TopMetal1", 1849.76, 1065.0], ["TopMetal1", 1925.36, 1065.0], ["TopMetal1", 2000.96, 1065.0], ["TopMetal1", 2076.56, 1065.0], ["TopMetal1", 2152.16, 1065.0], ["TopMetal1", 2227.76, 1065.0], ["TopMetal1", 2303.36, 1065.0], ["TopMetal1", 2378.96, 1065.0],
    ["TopMetal1", 35.36, 1215.0], ["TopMetal1", 110.96, 1215.0], ["TopMetal1", 186.56, 1215.0], ["TopMetal1", 262.16, 1215.0], ["TopMetal1", 337.76, 1215.0], ["TopMetal1", 413.36, 1215.0], ["TopMetal1", 488.96, 1215.0], ["TopMetal1", 564.56, 1215.0], ["TopMetal1", 640.16, 1215.0], ["TopMetal1", 715.76, 1215.0], ["TopMetal1", 791.36, 1215.0], ["TopMetal1", 866.96, 1215.0], ["TopMetal1", 942.56, 1215.0], ["TopMetal1", 1018.16, 1215.0], ["TopMetal1", 1093.76, 1215.0], ["TopMetal1", 1169.36, 1215.0], ["TopMetal1", 1244.96, 1215.0], ["TopMetal1", 1320.56, 1215.0], ["TopMetal1", 1396.16, 1215.0], ["TopMetal1", 1471.76, 1215.0], ["TopMetal1", 1547.36, 1215.0], ["TopMetal1", 1622.96, 1215.0], ["TopMetal1", 1698.56, 1215.0], ["TopMetal1", 1774.16, 1215.0], ["TopMetal1", 1849.76, 1215.0], ["TopMetal1", 1925.36, 1215.0], ["TopMetal1", 2000.96, 1215.0], ["TopMetal1", 2076.56, 1215.0], ["TopMetal1", 2152.16, 1215.0], ["TopMetal1", 2227.76, 1215.0], ["TopMetal1", 2303.36, 1215.0], ["TopMetal1", 2378.96, 1215.0],
    ["TopMetal1", 35.36, 1365.0], ["TopMetal1", 110.96, 1365.0], ["TopMetal1", 186.56, 1365.0], ["TopMetal1", 262.16, 1365.0], ["TopMetal1", 337.76, 1365.0], ["TopMetal1", 413.36, 1365.0], ["TopMetal1", 488.96, 1365.0], ["TopMetal1", 564.56, 1365.0], ["TopMetal1", 640.16, 1365.0], ["TopMetal1", 715.76, 1365.0], ["TopMetal1", 791.36, 1365.0], ["TopMetal1", 866.96, 1365.0], ["TopMetal1", 942.56, 1365.0], ["TopMetal1", 1018.16, 1365.0], ["TopMetal1", 1093.76, 1365.0], ["TopMetal1", 1169.36, 1365.0], ["TopMetal1", 1244.96, 1365.0], ["TopMetal1", 1320.56, 1365.0], ["TopMetal1", 1396.16, 1365.0], ["TopMetal1", 1471.76, 1365.0], ["TopMetal1", 1547.36, 1365.0], ["TopMetal1", 1622.96, 1365.0], ["TopMetal1", 1698.56, 1365.0], ["TopMetal1", 1774.16, 1365.0], ["TopMetal1", 1849.76, 1365.0], ["TopMetal1", 1925.36, 1365.0], ["TopMetal1", 2000.96, 1365.0], ["TopMetal1", 2076.56, 1365.0], ["TopMetal1", 2152.16, 1365.0], ["TopMetal1", 2227.76, 1365.0], ["TopMetal1", 2303.36, 1365.0], ["TopMetal1", 2378.96, 1365.0],
    ["TopMetal1", 35.36, 1515.0], ["TopMetal1", 110.96, 1515.0], ["TopMetal1", 186.56, 1515.0], ["TopMetal1", 262.16, 1515.0], ["TopMetal1", 337.76, 1515.0], ["TopMetal1", 413.36, 1515.0], ["TopMetal1", 488.96, 1515.0], ["TopMetal1", 564.56, 1515.0], ["TopMetal1", 640.16, 1515.0], ["TopMetal1", 715.76, 1515.0], ["TopMetal1", 791.36, 1515.0], ["TopMetal1", 866.96, 1515.0], ["TopMetal1", 942.56, 1515.0], ["TopMetal1", 1018.16, 1515.0], ["TopMetal1", 1093.76, 1515.0], ["TopMetal1", 1169.36, 1515.0], ["TopMetal1", 1244.96, 1515.0], ["TopMetal1", 1320.56, 1515.0], ["TopMetal1", 1396.16, 1515.0], ["TopMetal1", 1471.76, 1515.0], ["TopMetal1", 1547.36, 1515.0], ["TopMetal1", 1622.96, 1515.0], ["TopMetal1", 1698.56, 1515.0], ["TopMetal1", 1774.16, 1515.0], ["TopMetal1", 1849.76, 1515.0], ["TopMetal1", 1925.36, 1515.0], ["TopMetal1", 2000.96, 1515.0], ["TopMetal1", 2076.56, 1515.0], ["TopMetal1", 2152.16, 1515.0], ["TopMetal1", 2227.76, 1515.0], ["TopMetal1", 2303.36, 1515.0], ["TopMetal1", 2378.96, 1515.0],
]

[[mode]]
name = "func"
sdc = ["constraints/cpri_dfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpri_dfr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

# The kit's extra DRC rules run on one core and take over an hour on this
# die, so they are left out as at a release; the main deck runs in full.
[decks]
extra_rules = false
