# The chip feeds each rail through bumps about 43 um apart, which land on every fourth M9 strap of the rail.
# Each bump is given as one point where its strap crosses an M8 strap of the same rail.
[power]
mode = "func"
sources.VDD = [
    ["M9", 7.76, 29.36], ["M9", 7.76, 72.56], ["M9", 7.76, 115.76],
    ["M9", 50.96, 29.36], ["M9", 50.96, 72.56], ["M9", 50.96, 115.76],
    ["M9", 94.16, 29.36], ["M9", 94.16, 72.56], ["M9", 94.16, 115.76],
    ["M9", 137.36, 29.36], ["M9", 137.36, 72.56], ["M9", 137.36, 115.76],
    ["M9", 180.56, 29.36], ["M9", 180.56, 72.56], ["M9", 180.56, 115.76],
    ["M9", 223.76, 29.36], ["M9", 223.76, 72.56], ["M9", 223.76, 115.76],
]
sources.VSS = [
    ["M9", 4.16, 36.56], ["M9", 4.16, 79.76], ["M9", 4.16, 122.96],
    ["M9", 47.36, 36.56], ["M9", 47.36, 79.76], ["M9", 47.36, 122.96],
    ["M9", 90.56, 36.56], ["M9", 90.56, 79.76], ["M9", 90.56, 122.96],
    ["M9", 133.76, 36.56], ["M9", 133.76, 79.76], ["M9", 133.76, 122.96],
    ["M9", 176.96, 36.56], ["M9", 176.96, 79.76], ["M9", 176.96, 122.96],
    ["M9", 220.16, 36.56], ["M9", 220.16, 79.76], ["M9", 220.16, 122.96],
]

