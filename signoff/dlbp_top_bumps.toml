# Feed points of the supplies: package bumps on a 40 um pitch for each rail, VDD and
# VSS staggered by half a pitch in both directions, each given at the M9 strap of its
# net nearest the bump. Written by flow/bumps.py from the top's final DEF; do not edit.
[power]
sources.VDD = [
  ["M9", 28.280, 20.000],
  ["M9", 68.280, 20.000],
  ["M9", 108.280, 20.000],
  ["M9", 148.280, 20.000],
  ["M9", 188.280, 20.000],
  ["M9", 228.280, 20.000],
  ["M9", 268.280, 20.000],
  ["M9", 308.280, 20.000],
  ["M9", 348.280, 20.000],
  ["M9", 388.280, 20.000],
  ["M9", 428.280, 20.000],
  ["M9", 468.280, 20.000],
  ["M9", 508.280, 20.000],
  ["M9", 548.280, 20.000],
  ["M9", 588.280, 20.000],
  ["M9", 628.280, 20.000],
  ["M9", 668.280, 20.000],
  ["M9", 28.280, 60.000],
  ["M9", 68.280, 60.000],
  ["M9", 108.280, 60.000],
  ["M9", 148.280, 60.000],
  ["M9", 188.280, 60.000],
  ["M9", 228.280, 60.000],
  ["M9", 268.280, 60.000],
  ["M9", 308.280, 60.000],
  ["M9", 348.280, 60.000],
  ["M9", 388.280, 60.000],
  ["M9", 428.280, 60.000],
  ["M9", 468.280, 60.000],
  ["M9", 508.280, 60.000],
  ["M9", 548.280, 60.000],
  ["M9", 588.280, 60.000],
  ["M9", 628.280, 60.000],
  ["M9", 668.280, 60.000],
  ["M9", 28.280, 100.000],
  ["M9", 68.280, 100.000],
  ["M9", 108.280, 100.000],
  ["M9", 148.280, 100.000],
  ["M9", 188.280, 100.000],
  ["M9", 228.280, 100.000],
  ["M9", 268.280, 100.000],
  ["M9", 308.280, 100.000],
  ["M9", 348.280, 100.000],
  ["M9", 388.280, 100.000],
  ["M9", 428.280, 100.000],
  ["M9", 468.280, 100.000],
  ["M9", 508.280, 100.000],
  ["M9", 548.280, 100.000],
  ["M9", 588.280, 100.000],
  ["M9", 628.280, 100.000],
  ["M9", 668.280, 100.000],
  ["M9", 28.280, 140.000],
  ["M9", 68.280, 140.000],
  ["M9", 108.280, 140.000],
  ["M9", 148.280, 140.000],
  ["M9", 188.280, 140.000],
  ["M9", 228.280, 140.000],
  ["M9", 268.280, 140.000],
  ["M9", 308.280, 140.000],
  ["M9", 348.280, 140.000],
  ["M9", 388.280, 140.000],
  ["M9", 428.280, 140.000],
  ["M9", 468.280, 140.000],
  ["M9", 508.280, 140.000],
  ["M9", 548.280, 140.000],
  ["M9", 588.280, 140.000],
  ["M9", 628.280, 140.000],
  ["M9", 668.280, 140.000],
  ["M9", 28.280, 180.000],
  ["M9", 68.280, 180.000],
  ["M9", 108.280, 180.000],
  ["M9", 148.280, 180.000],
  ["M9", 188.280, 180.000],
  ["M9", 228.280, 180.000],
  ["M9", 268.280, 180.000],
  ["M9", 308.280, 180.000],
  ["M9", 348.280, 180.000],
  ["M9", 388.280, 180.000],
  ["M9", 428.280, 180.000],
  ["M9", 468.280, 180.000],
  ["M9", 508.280, 180.000],
  ["M9", 548.280, 180.000],
  ["M9", 588.280, 180.000],
  ["M9", 628.280, 180.000],
  ["M9", 668.280, 180.000],
]
sources.VSS = [
  ["M9", 45.080, 40.000],
  ["M9", 85.080, 40.000],
  ["M9", 125.080, 40.000],
  ["M9", 165.080, 40.000],
  ["M9", 205.080, 40.000],
  ["M9", 245.080, 40.000],
  ["M9", 285.080, 40.000],
  ["M9", 325.080, 40.000],
  ["M9", 365.080, 40.000],
  ["M9", 405.080, 40.000],
  ["M9", 445.080, 40.000],
  ["M9", 485.080, 40.000],
  ["M9", 525.080, 40.000],
  ["M9", 565.080, 40.000],
  ["M9", 605.080, 40.000],
  ["M9", 645.080, 40.000],
  ["M9", 45.080, 80.000],
  ["M9", 85.080, 80.000],
  ["M9", 125.080, 80.000],
  ["M9", 165.080, 80.000],
  ["M9", 205.080, 80.000],
  ["M9", 245.080, 80.000],
  ["M9", 285.080, 80.000],
  ["M9", 325.080, 80.000],
  ["M9", 365.080, 80.000],
  ["M9", 405.080, 80.000],
  ["M9", 445.080, 80.000],
  ["M9", 485.080, 80.000],
  ["M9", 525.080, 80.000],
  ["M9", 565.080, 80.000],
  ["M9", 605.080, 80.000],
  ["M9", 645.080, 80.000],
  ["M9", 45.080, 120.000],
  ["M9", 85.080, 120.000],
  ["M9", 125.080, 120.000],
  ["M9", 165.080, 120.000],
  ["M9", 205.080, 120.000],
  ["M9", 245.080, 120.000],
  ["M9", 285.080, 120.000],
  ["M9", 325.080, 120.000],
  ["M9", 365.080, 120.000],
  ["M9", 405.080, 120.000],
  ["M9", 445.080, 120.000],
  ["M9", 485.080, 120.000],
  ["M9", 525.080, 120.000],
  ["M9", 565.080, 120.000],
  ["M9", 605.080, 120.000],
  ["M9", 645.080, 120.000],
  ["M9", 45.080, 160.000],
  ["M9", 85.080, 160.000],
  ["M9", 125.080, 160.000],
  ["M9", 165.080, 160.000],
  ["M9", 205.080, 160.000],
  ["M9", 245.080, 160.000],
  ["M9", 285.080, 160.000],
  ["M9", 325.080, 160.000],
  ["M9", 365.080, 160.000],
  ["M9", 405.080, 160.000],
  ["M9", 445.080, 160.000],
  ["M9", 485.080, 160.000],
  ["M9", 525.080, 160.000],
  ["M9", 565.080, 160.000],
  ["M9", 605.080, 160.000],
  ["M9", 645.080, 160.000],
  ["M9", 45.080, 200.000],
  ["M9", 85.080, 200.000],
  ["M9", 125.080, 200.000],
  ["M9", 165.080, 200.000],
  ["M9", 205.080, 200.000],
  ["M9", 245.080, 200.000],
  ["M9", 285.080, 200.000],
  ["M9", 325.080, 200.000],
  ["M9", 365.080, 200.000],
  ["M9", 405.080, 200.000],
  ["M9", 445.080, 200.000],
  ["M9", 485.080, 200.000],
  ["M9", 525.080, 200.000],
  ["M9", 565.080, 200.000],
  ["M9", 605.080, 200.000],
  ["M9", 645.080, 200.000],
]
