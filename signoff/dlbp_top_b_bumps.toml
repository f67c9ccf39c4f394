# Feed points of the supplies: package bumps on a 40 um pitch for each rail, VDD and
# VSS staggered by half a pitch in both directions. Each bump feeds the M9 straps of its
# net under its 16 um pad, at points 2 um apart along them.
# Written by flow/bumps.py from the top's final DEF; do not edit.
[power]
sources.VDD = [
  ["M9", 13.080, 12.000],
  ["M9", 13.080, 14.000],
  ["M9", 13.080, 16.000],
  ["M9", 13.080, 18.000],
  ["M9", 13.080, 20.000],
  ["M9", 13.080, 22.000],
  ["M9", 13.080, 24.000],
  ["M9", 13.080, 26.000],
  ["M9", 13.080, 28.000],
  ["M9", 53.080, 12.000],
  ["M9", 53.080, 14.000],
  ["M9", 53.080, 16.000],
  ["M9", 53.080, 18.000],
  ["M9", 53.080, 20.000],
  ["M9", 53.080, 22.000],
  ["M9", 53.080, 24.000],
  ["M9", 53.080, 26.000],
  ["M9", 53.080, 28.000],
  ["M9", 93.080, 12.000],
  ["M9", 93.080, 14.000],
  ["M9", 93.080, 16.000],
  ["M9", 93.080, 18.000],
  ["M9", 93.080, 20.000],
  ["M9", 93.080, 22.000],
  ["M9", 93.080, 24.000],
  ["M9", 93.080, 26.000],
  ["M9", 93.080, 28.000],
  ["M9", 133.080, 12.000],
  ["M9", 133.080, 14.000],
  ["M9", 133.080, 16.000],
  ["M9", 133.080, 18.000],
  ["M9", 133.080, 20.000],
  ["M9", 133.080, 22.000],
  ["M9", 133.080, 24.000],
  ["M9", 133.080, 26.000],
  ["M9", 133.080, 28.000],
  ["M9", 173.080, 12.000],
  ["M9", 173.080, 14.000],
  ["M9", 173.080, 16.000],
  ["M9", 173.080, 18.000],
  ["M9", 173.080, 20.000],
  ["M9", 173.080, 22.000],
  ["M9", 173.080, 24.000],
  ["M9", 173.080, 26.000],
  ["M9", 173.080, 28.000],
  ["M9", 213.080, 12.000],
  ["M9", 213.080, 14.000],
  ["M9", 213.080, 16.000],
  ["M9", 213.080, 18.000],
  ["M9", 213.080, 20.000],
  ["M9", 213.080, 22.000],
  ["M9", 213.080, 24.000],
  ["M9", 213.080, 26.000],
  ["M9", 213.080, 28.000],
  ["M9", 253.080, 12.000],
  ["M9", 253.080, 14.000],
  ["M9", 253.080, 16.000],
  ["M9", 253.080, 18.000],
  ["M9", 253.080, 20.000],
  ["M9", 253.080, 22.000],
  ["M9", 253.080, 24.000],
  ["M9", 253.080, 26.000],
  ["M9", 253.080, 28.000],
  ["M9", 293.080, 12.000],
  ["M9", 293.080, 14.000],
  ["M9", 293.080, 16.000],
  ["M9", 293.080, 18.000],
  ["M9", 293.080, 20.000],
  ["M9", 293.080, 22.000],
  ["M9", 293.080, 24.000],
  ["M9", 293.080, 26.000],
  ["M9", 293.080, 28.000],
  ["M9", 333.080, 12.000],
  ["M9", 333.080, 14.000],
  ["M9", 333.080, 16.000],
  ["M9", 333.080, 18.000],
  ["M9", 333.080, 20.000],
  ["M9", 333.080, 22.000],
  ["M9", 333.080, 24.000],
  ["M9", 333.080, 26.000],
  ["M9", 333.080, 28.000],
  ["M9", 373.080, 12.000],
  ["M9", 373.080, 14.000],
  ["M9", 373.080, 16.000],
  ["M9", 373.080, 18.000],
  ["M9", 373.080, 20.000],
  ["M9", 373.080, 22.000],
  ["M9", 373.080, 24.000],
  ["M9", 373.080, 26.000],
  ["M9", 373.080, 28.000],
  ["M9", 413.080, 12.000],
  ["M9", 413.080, 14.000],
  ["M9", 413.080, 16.000],
  ["M9", 413.080, 18.000],
  ["M9", 413.080, 20.000],
  ["M9", 413.080, 22.000],
  ["M9", 413.080, 24.000],
  ["M9", 413.080, 26.000],
  ["M9", 413.080, 28.000],
  ["M9", 453.080, 12.000],
  ["M9", 453.080, 14.000],
  ["M9", 453.080, 16.000],
  ["M9", 453.080, 18.000],
  ["M9", 453.080, 20.000],
  ["M9", 453.080, 22.000],
  ["M9", 453.080, 24.000],
  ["M9", 453.080, 26.000],
  ["M9", 453.080, 28.000],
  ["M9", 493.080, 12.000],
  ["M9", 493.080, 14.000],
  ["M9", 493.080, 16.000],
  ["M9", 493.080, 18.000],
  ["M9", 493.080, 20.000],
  ["M9", 493.080, 22.000],
  ["M9", 493.080, 24.000],
  ["M9", 493.080, 26.000],
  ["M9", 493.080, 28.000],
  ["M9", 533.080, 12.000],
  ["M9", 533.080, 14.000],
  ["M9", 533.080, 16.000],
  ["M9", 533.080, 18.000],
  ["M9", 533.080, 20.000],
  ["M9", 533.080, 22.000],
  ["M9", 533.080, 24.000],
  ["M9", 533.080, 26.000],
  ["M9", 533.080, 28.000],
  ["M9", 573.080, 12.000],
  ["M9", 573.080, 14.000],
  ["M9", 573.080, 16.000],
  ["M9", 573.080, 18.000],
  ["M9", 573.080, 20.000],
  ["M9", 573.080, 22.000],
  ["M9", 573.080, 24.000],
  ["M9", 573.080, 26.000],
  ["M9", 573.080, 28.000],
  ["M9", 613.080, 12.000],
  ["M9", 613.080, 14.000],
  ["M9", 613.080, 16.000],
  ["M9", 613.080, 18.000],
  ["M9", 613.080, 20.000],
  ["M9", 613.080, 22.000],
  ["M9", 613.080, 24.000],
  ["M9", 613.080, 26.000],
  ["M9", 613.080, 28.000],
  ["M9", 653.080, 12.000],
  ["M9", 653.080, 14.000],
  ["M9", 653.080, 16.000],
  ["M9", 653.080, 18.000],
  ["M9", 653.080, 20.000],
  ["M9", 653.080, 22.000],
  ["M9", 653.080, 24.000],
  ["M9", 653.080, 26.000],
  ["M9", 653.080, 28.000],
  ["M9", 13.080, 52.000],
  ["M9", 13.080, 54.000],
  ["M9", 13.080, 56.000],
  ["M9", 13.080, 58.000],
  ["M9", 13.080, 60.000],
  ["M9", 13.080, 62.000],
  ["M9", 13.080, 64.000],
  ["M9", 13.080, 66.000],
  ["M9", 13.080, 68.000],
  ["M9", 53.080, 52.000],
  ["M9", 53.080, 54.000],
  ["M9", 53.080, 56.000],
  ["M9", 53.080, 58.000],
  ["M9", 53.080, 60.000],
  ["M9", 53.080, 62.000],
  ["M9", 53.080, 64.000],
  ["M9", 53.080, 66.000],
  ["M9", 53.080, 68.000],
  ["M9", 93.080, 52.000],
  ["M9", 93.080, 54.000],
  ["M9", 93.080, 56.000],
  ["M9", 93.080, 58.000],
  ["M9", 93.080, 60.000],
  ["M9", 93.080, 62.000],
  ["M9", 93.080, 64.000],
  ["M9", 93.080, 66.000],
  ["M9", 93.080, 68.000],
  ["M9", 133.080, 52.000],
  ["M9", 133.080, 54.000],
  ["M9", 133.080, 56.000],
  ["M9", 133.080, 58.000],
  ["M9", 133.080, 60.000],
  ["M9", 133.080, 62.000],
  ["M9", 133.080, 64.000],
  ["M9", 133.080, 66.000],
  ["M9", 133.080, 68.000],
  ["M9", 173.080, 52.000],
  ["M9", 173.080, 54.000],
  ["M9", 173.080, 56.000],
  ["M9", 173.080, 58.000],
  ["M9", 173.080, 60.000],
  ["M9", 173.080, 62.000],
  ["M9", 173.080, 64.000],
  ["M9", 173.080, 66.000],
  ["M9", 173.080, 68.000],
  ["M9", 213.080, 52.000],
  ["M9", 213.080, 54.000],
  ["M9", 213.080, 56.000],
  ["M9", 213.080, 58.000],
  ["M9", 213.080, 60.000],
  ["M9", 213.080, 62.000],
  ["M9", 213.080, 64.000],
  ["M9", 213.080, 66.000],
  ["M9", 213.080, 68.000],
  ["M9", 253.080, 52.000],
  ["M9", 253.080, 54.000],
  ["M9", 253.080, 56.000],
  ["M9", 253.080, 58.000],
  ["M9", 253.080, 60.000],
  ["M9", 253.080, 62.000],
  ["M9", 253.080, 64.000],
  ["M9", 253.080, 66.000],
  ["M9", 253.080, 68.000],
  ["M9", 293.080, 52.000],
  ["M9", 293.080, 54.000],
  ["M9", 293.080, 56.000],
  ["M9", 293.080, 58.000],
  ["M9", 293.080, 60.000],
  ["M9", 293.080, 62.000],
  ["M9", 293.080, 64.000],
  ["M9", 293.080, 66.000],
  ["M9", 293.080, 68.000],
  ["M9", 333.080, 52.000],
  ["M9", 333.080, 54.000],
  ["M9", 333.080, 56.000],
  ["M9", 333.080, 58.000],
  ["M9", 333.080, 60.000],
  ["M9", 333.080, 62.000],
  ["M9", 333.080, 64.000],
  ["M9", 333.080, 66.000],
  ["M9", 333.080, 68.000],
  ["M9", 373.080, 52.000],
  ["M9", 373.080, 54.000],
  ["M9", 373.080, 56.000],
  ["M9", 373.080, 58.000],
  ["M9", 373.080, 60.000],
  ["M9", 373.080, 62.000],
  ["M9", 373.080, 64.000],
  ["M9", 373.080, 66.000],
  ["M9", 373.080, 68.000],
  ["M9", 413.080, 52.000],
  ["M9", 413.080, 54.000],
  ["M9", 413.080, 56.000],
  ["M9", 413.080, 58.000],
  ["M9", 413.080, 60.000],
  ["M9", 413.080, 62.000],
  ["M9", 413.080, 64.000],
  ["M9", 413.080, 66.000],
  ["M9", 413.080, 68.000],
  ["M9", 453.080, 52.000],
  ["M9", 453.080, 54.000],
  ["M9", 453.080, 56.000],
  ["M9", 453.080, 58.000],
  ["M9", 453.080, 60.000],
  ["M9", 453.080, 62.000],
  ["M9", 453.080, 64.000],
  ["M9", 453.080, 66.000],
  ["M9", 453.080, 68.000],
  ["M9", 493.080, 52.000],
  ["M9", 493.080, 54.000],
  ["M9", 493.080, 56.000],
  ["M9", 493.080, 58.000],
  ["M9", 493.080, 60.000],
  ["M9", 493.080, 62.000],
  ["M9", 493.080, 64.000],
  ["M9", 493.080, 66.000],
  ["M9", 493.080, 68.000],
  ["M9", 533.080, 52.000],
  ["M9", 533.080, 54.000],
  ["M9", 533.080, 56.000],
  ["M9", 533.080, 58.000],
  ["M9", 533.080, 60.000],
  ["M9", 533.080, 62.000],
  ["M9", 533.080, 64.000],
  ["M9", 533.080, 66.000],
  ["M9", 533.080, 68.000],
  ["M9", 573.080, 52.000],
  ["M9", 573.080, 54.000],
  ["M9", 573.080, 56.000],
  ["M9", 573.080, 58.000],
  ["M9", 573.080, 60.000],
  ["M9", 573.080, 62.000],
  ["M9", 573.080, 64.000],
  ["M9", 573.080, 66.000],
  ["M9", 573.080, 68.000],
  ["M9", 613.080, 52.000],
  ["M9", 613.080, 54.000],
  ["M9", 613.080, 56.000],
  ["M9", 613.080, 58.000],
  ["M9", 613.080, 60.000],
  ["M9", 613.080, 62.000],
  ["M9", 613.080, 64.000],
  ["M9", 613.080, 66.000],
  ["M9", 613.080, 68.000],
  ["M9", 653.080, 52.000],
  ["M9", 653.080, 54.000],
  ["M9", 653.080, 56.000],
  ["M9", 653.080, 58.000],
  ["M9", 653.080, 60.000],
  ["M9", 653.080, 62.000],
  ["M9", 653.080, 64.000],
  ["M9", 653.080, 66.000],
  ["M9", 653.080, 68.000],
  ["M9", 13.080, 92.000],
  ["M9", 13.080, 94.000],
  ["M9", 13.080, 96.000],
  ["M9", 13.080, 98.000],
  ["M9", 13.080, 100.000],
  ["M9", 13.080, 102.000],
  ["M9", 13.080, 104.000],
  ["M9", 13.080, 106.000],
  ["M9", 13.080, 108.000],
  ["M9", 53.080, 92.000],
  ["M9", 53.080, 94.000],
  ["M9", 53.080, 96.000],
  ["M9", 53.080, 98.000],
  ["M9", 53.080, 100.000],
  ["M9", 53.080, 102.000],
  ["M9", 53.080, 104.000],
  ["M9", 53.080, 106.000],
  ["M9", 53.080, 108.000],
  ["M9", 93.080, 92.000],
  ["M9", 93.080, 94.000],
  ["M9", 93.080, 96.000],
  ["M9", 93.080, 98.000],
  ["M9", 93.080, 100.000],
  ["M9", 93.080, 102.000],
  ["M9", 93.080, 104.000],
  ["M9", 93.080, 106.000],
  ["M9", 93.080, 108.000],
  ["M9", 133.080, 92.000],
  ["M9", 133.080, 94.000],
  ["M9", 133.080, 96.000],
  ["M9", 133.080, 98.000],
  ["M9", 133.080, 100.000],
  ["M9", 133.080, 102.000],
  ["M9", 133.080, 104.000],
  ["M9", 133.080, 106.000],
  ["M9", 133.080, 108.000],
  ["M9", 173.080, 92.000],
  ["M9", 173.080, 94.000],
  ["M9", 173.080, 96.000],
  ["M9", 173.080, 98.000],
  ["M9", 173.080, 100.000],
  ["M9", 173.080, 102.000],
  ["M9", 173.080, 104.000],
  ["M9", 173.080, 106.000],
  ["M9", 173.080, 108.000],
  ["M9", 213.080, 92.000],
  ["M9", 213.080, 94.000],
  ["M9", 213.080, 96.000],
  ["M9", 213.080, 98.000],
  ["M9", 213.080, 100.000],
  ["M9", 213.080, 102.000],
  ["M9", 213.080, 104.000],
  ["M9", 213.080, 106.000],
  ["M9", 213.080, 108.000],
  ["M9", 253.080, 92.000],
  ["M9", 253.080, 94.000],
  ["M9", 253.080, 96.000],
  ["M9", 253.080, 98.000],
  ["M9", 253.080, 100.000],
  ["M9", 253.080, 102.000],
  ["M9", 253.080, 104.000],
  ["M9", 253.080, 106.000],
  ["M9", 253.080, 108.000],
  ["M9", 293.080, 92.000],
  ["M9", 293.080, 94.000],
  ["M9", 293.080, 96.000],
  ["M9", 293.080, 98.000],
  ["M9", 293.080, 100.000],
  ["M9", 293.080, 102.000],
  ["M9", 293.080, 104.000],
  ["M9", 293.080, 106.000],
  ["M9", 293.080, 108.000],
  ["M9", 333.080, 92.000],
  ["M9", 333.080, 94.000],
  ["M9", 333.080, 96.000],
  ["M9", 333.080, 98.000],
  ["M9", 333.080, 100.000],
  ["M9", 333.080, 102.000],
  ["M9", 333.080, 104.000],
  ["M9", 333.080, 106.000],
  ["M9", 333.080, 108.000],
  ["M9", 373.080, 92.000],
  ["M9", 373.080, 94.000],
  ["M9", 373.080, 96.000],
  ["M9", 373.080, 98.000],
  ["M9", 373.080, 100.000],
  ["M9", 373.080, 102.000],
  ["M9", 373.080, 104.000],
  ["M9", 373.080, 106.000],
  ["M9", 373.080, 108.000],
  ["M9", 413.080, 92.000],
  ["M9", 413.080, 94.000],
  ["M9", 413.080, 96.000],
  ["M9", 413.080, 98.000],
  ["M9", 413.080, 100.000],
  ["M9", 413.080, 102.000],
  ["M9", 413.080, 104.000],
  ["M9", 413.080, 106.000],
  ["M9", 413.080, 108.000],
  ["M9", 453.080, 92.000],
  ["M9", 453.080, 94.000],
  ["M9", 453.080, 96.000],
  ["M9", 453.080, 98.000],
  ["M9", 453.080, 100.000],
  ["M9", 453.080, 102.000],
  ["M9", 453.080, 104.000],
  ["M9", 453.080, 106.000],
  ["M9", 453.080, 108.000],
  ["M9", 493.080, 92.000],
  ["M9", 493.080, 94.000],
  ["M9", 493.080, 96.000],
  ["M9", 493.080, 98.000],
  ["M9", 493.080, 100.000],
  ["M9", 493.080, 102.000],
  ["M9", 493.080, 104.000],
  ["M9", 493.080, 106.000],
  ["M9", 493.080, 108.000],
  ["M9", 533.080, 92.000],
  ["M9", 533.080, 94.000],
  ["M9", 533.080, 96.000],
  ["M9", 533.080, 98.000],
  ["M9", 533.080, 100.000],
  ["M9", 533.080, 102.000],
  ["M9", 533.080, 104.000],
  ["M9", 533.080, 106.000],
  ["M9", 533.080, 108.000],
  ["M9", 573.080, 92.000],
  ["M9", 573.080, 94.000],
  ["M9", 573.080, 96.000],
  ["M9", 573.080, 98.000],
  ["M9", 573.080, 100.000],
  ["M9", 573.080, 102.000],
  ["M9", 573.080, 104.000],
  ["M9", 573.080, 106.000],
  ["M9", 573.080, 108.000],
  ["M9", 613.080, 92.000],
  ["M9", 613.080, 94.000],
  ["M9", 613.080, 96.000],
  ["M9", 613.080, 98.000],
  ["M9", 613.080, 100.000],
  ["M9", 613.080, 102.000],
  ["M9", 613.080, 104.000],
  ["M9", 613.080, 106.000],
  ["M9", 613.080, 108.000],
  ["M9", 653.080, 92.000],
  ["M9", 653.080, 94.000],
  ["M9", 653.080, 96.000],
  ["M9", 653.080, 98.000],
  ["M9", 653.080, 100.000],
  ["M9", 653.080, 102.000],
  ["M9", 653.080, 104.000],
  ["M9", 653.080, 106.000],
  ["M9", 653.080, 108.000],
  ["M9", 13.080, 132.000],
  ["M9", 13.080, 134.000],
  ["M9", 13.080, 136.000],
  ["M9", 13.080, 138.000],
  ["M9", 13.080, 140.000],
  ["M9", 13.080, 142.000],
  ["M9", 13.080, 144.000],
  ["M9", 13.080, 146.000],
  ["M9", 13.080, 148.000],
  ["M9", 53.080, 132.000],
  ["M9", 53.080, 134.000],
  ["M9", 53.080, 136.000],
  ["M9", 53.080, 138.000],
  ["M9", 53.080, 140.000],
  ["M9", 53.080, 142.000],
  ["M9", 53.080, 144.000],
  ["M9", 53.080, 146.000],
  ["M9", 53.080, 148.000],
  ["M9", 93.080, 132.000],
  ["M9", 93.080, 134.000],
  ["M9", 93.080, 136.000],
  ["M9", 93.080, 138.000],
  ["M9", 93.080, 140.000],
  ["M9", 93.080, 142.000],
  ["M9", 93.080, 144.000],
  ["M9", 93.080, 146.000],
  ["M9", 93.080, 148.000],
  ["M9", 133.080, 132.000],
  ["M9", 133.080, 134.000],
  ["M9", 133.080, 136.000],
  ["M9", 133.080, 138.000],
  ["M9", 133.080, 140.000],
  ["M9", 133.080, 142.000],
  ["M9", 133.080, 144.000],
  ["M9", 133.080, 146.000],
  ["M9", 133.080, 148.000],
  ["M9", 173.080, 132.000],
  ["M9", 173.080, 134.000],
  ["M9", 173.080, 136.000],
  ["M9", 173.080, 138.000],
  ["M9", 173.080, 140.000],
  ["M9", 173.080, 142.000],
  ["M9", 173.080, 144.000],
  ["M9", 173.080, 146.000],
  ["M9", 173.080, 148.000],
  ["M9", 213.080, 132.000],
  ["M9", 213.080, 134.000],
  ["M9", 213.080, 136.000],
  ["M9", 213.080, 138.000],
  ["M9", 213.080, 140.000],
  ["M9", 213.080, 142.000],
  ["M9", 213.080, 144.000],
  ["M9", 213.080, 146.000],
  ["M9", 213.080, 148.000],
  ["M9", 253.080, 132.000],
  ["M9", 253.080, 134.000],
  ["M9", 253.080, 136.000],
  ["M9", 253.080, 138.000],
  ["M9", 253.080, 140.000],
  ["M9", 253.080, 142.000],
  ["M9", 253.080, 144.000],
  ["M9", 253.080, 146.000],
  ["M9", 253.080, 148.000],
  ["M9", 293.080, 132.000],
  ["M9", 293.080, 134.000],
  ["M9", 293.080, 136.000],
  ["M9", 293.080, 138.000],
  ["M9", 293.080, 140.000],
  ["M9", 293.080, 142.000],
  ["M9", 293.080, 144.000],
  ["M9", 293.080, 146.000],
  ["M9", 293.080, 148.000],
  ["M9", 333.080, 132.000],
  ["M9", 333.080, 134.000],
  ["M9", 333.080, 136.000],
  ["M9", 333.080, 138.000],
  ["M9", 333.080, 140.000],
  ["M9", 333.080, 142.000],
  ["M9", 333.080, 144.000],
  ["M9", 333.080, 146.000],
  ["M9", 333.080, 148.000],
  ["M9", 373.080, 132.000],
  ["M9", 373.080, 134.000],
  ["M9", 373.080, 136.000],
  ["M9", 373.080, 138.000],
  ["M9", 373.080, 140.000],
  ["M9", 373.080, 142.000],
  ["M9", 373.080, 144.000],
  ["M9", 373.080, 146.000],
  ["M9", 373.080, 148.000],
  ["M9", 413.080, 132.000],
  ["M9", 413.080, 134.000],
  ["M9", 413.080, 136.000],
  ["M9", 413.080, 138.000],
  ["M9", 413.080, 140.000],
  ["M9", 413.080, 142.000],
  ["M9", 413.080, 144.000],
  ["M9", 413.080, 146.000],
  ["M9", 413.080, 148.000],
  ["M9", 453.080, 132.000],
  ["M9", 453.080, 134.000],
  ["M9", 453.080, 136.000],
  ["M9", 453.080, 138.000],
  ["M9", 453.080, 140.000],
  ["M9", 453.080, 142.000],
  ["M9", 453.080, 144.000],
  ["M9", 453.080, 146.000],
  ["M9", 453.080, 148.000],
  ["M9", 493.080, 132.000],
  ["M9", 493.080, 134.000],
  ["M9", 493.080, 136.000],
  ["M9", 493.080, 138.000],
  ["M9", 493.080, 140.000],
  ["M9", 493.080, 142.000],
  ["M9", 493.080, 144.000],
  ["M9", 493.080, 146.000],
  ["M9", 493.080, 148.000],
  ["M9", 533.080, 132.000],
  ["M9", 533.080, 134.000],
  ["M9", 533.080, 136.000],
  ["M9", 533.080, 138.000],
  ["M9", 533.080, 140.000],
  ["M9", 533.080, 142.000],
  ["M9", 533.080, 144.000],
  ["M9", 533.080, 146.000],
  ["M9", 533.080, 148.000],
  ["M9", 573.080, 132.000],
  ["M9", 573.080, 134.000],
  ["M9", 573.080, 136.000],
  ["M9", 573.080, 138.000],
  ["M9", 573.080, 140.000],
  ["M9", 573.080, 142.000],
  ["M9", 573.080, 144.000],
  ["M9", 573.080, 146.000],
  ["M9", 573.080, 148.000],
  ["M9", 613.080, 132.000],
  ["M9", 613.080, 134.000],
  ["M9", 613.080, 136.000],
  ["M9", 613.080, 138.000],
  ["M9", 613.080, 140.000],
  ["M9", 613.080, 142.000],
  ["M9", 613.080, 144.000],
  ["M9", 613.080, 146.000],
  ["M9", 613.080, 148.000],
  ["M9", 653.080, 132.000],
  ["M9", 653.080, 134.000],
  ["M9", 653.080, 136.000],
  ["M9", 653.080, 138.000],
  ["M9", 653.080, 140.000],
  ["M9", 653.080, 142.000],
  ["M9", 653.080, 144.000],
  ["M9", 653.080, 146.000],
  ["M9", 653.080, 148.000],
  ["M9", 13.080, 172.000],
  ["M9", 13.080, 174.000],
  ["M9", 13.080, 176.000],
  ["M9", 13.080, 178.000],
  ["M9", 13.080, 180.000],
  ["M9", 13.080, 182.000],
  ["M9", 13.080, 184.000],
  ["M9", 13.080, 186.000],
  ["M9", 13.080, 188.000],
  ["M9", 53.080, 172.000],
  ["M9", 53.080, 174.000],
  ["M9", 53.080, 176.000],
  ["M9", 53.080, 178.000],
  ["M9", 53.080, 180.000],
  ["M9", 53.080, 182.000],
  ["M9", 53.080, 184.000],
  ["M9", 53.080, 186.000],
  ["M9", 53.080, 188.000],
  ["M9", 93.080, 172.000],
  ["M9", 93.080, 174.000],
  ["M9", 93.080, 176.000],
  ["M9", 93.080, 178.000],
  ["M9", 93.080, 180.000],
  ["M9", 93.080, 182.000],
  ["M9", 93.080, 184.000],
  ["M9", 93.080, 186.000],
  ["M9", 93.080, 188.000],
  ["M9", 133.080, 172.000],
  ["M9", 133.080, 174.000],
  ["M9", 133.080, 176.000],
  ["M9", 133.080, 178.000],
  ["M9", 133.080, 180.000],
  ["M9", 133.080, 182.000],
  ["M9", 133.080, 184.000],
  ["M9", 133.080, 186.000],
  ["M9", 133.080, 188.000],
  ["M9", 173.080, 172.000],
  ["M9", 173.080, 174.000],
  ["M9", 173.080, 176.000],
  ["M9", 173.080, 178.000],
  ["M9", 173.080, 180.000],
  ["M9", 173.080, 182.000],
  ["M9", 173.080, 184.000],
  ["M9", 173.080, 186.000],
  ["M9", 173.080, 188.000],
  ["M9", 213.080, 172.000],
  ["M9", 213.080, 174.000],
  ["M9", 213.080, 176.000],
  ["M9", 213.080, 178.000],
  ["M9", 213.080, 180.000],
  ["M9", 213.080, 182.000],
  ["M9", 213.080, 184.000],
  ["M9", 213.080, 186.000],
  ["M9", 213.080, 188.000],
  ["M9", 253.080, 172.000],
  ["M9", 253.080, 174.000],
  ["M9", 253.080, 176.000],
  ["M9", 253.080, 178.000],
  ["M9", 253.080, 180.000],
  ["M9", 253.080, 182.000],
  ["M9", 253.080, 184.000],
  ["M9", 253.080, 186.000],
  ["M9", 253.080, 188.000],
  ["M9", 293.080, 172.000],
  ["M9", 293.080, 174.000],
  ["M9", 293.080, 176.000],
  ["M9", 293.080, 178.000],
  ["M9", 293.080, 180.000],
  ["M9", 293.080, 182.000],
  ["M9", 293.080, 184.000],
  ["M9", 293.080, 186.000],
  ["M9", 293.080, 188.000],
  ["M9", 333.080, 172.000],
  ["M9", 333.080, 174.000],
  ["M9", 333.080, 176.000],
  ["M9", 333.080, 178.000],
  ["M9", 333.080, 180.000],
  ["M9", 333.080, 182.000],
  ["M9", 333.080, 184.000],
  ["M9", 333.080, 186.000],
  ["M9", 333.080, 188.000],
  ["M9", 373.080, 172.000],
  ["M9", 373.080, 174.000],
  ["M9", 373.080, 176.000],
  ["M9", 373.080, 178.000],
  ["M9", 373.080, 180.000],
  ["M9", 373.080, 182.000],
  ["M9", 373.080, 184.000],
  ["M9", 373.080, 186.000],
  ["M9", 373.080, 188.000],
  ["M9", 413.080, 172.000],
  ["M9", 413.080, 174.000],
  ["M9", 413.080, 176.000],
  ["M9", 413.080, 178.000],
  ["M9", 413.080, 180.000],
  ["M9", 413.080, 182.000],
  ["M9", 413.080, 184.000],
  ["M9", 413.080, 186.000],
  ["M9", 413.080, 188.000],
  ["M9", 453.080, 172.000],
  ["M9", 453.080, 174.000],
  ["M9", 453.080, 176.000],
  ["M9", 453.080, 178.000],
  ["M9", 453.080, 180.000],
  ["M9", 453.080, 182.000],
  ["M9", 453.080, 184.000],
  ["M9", 453.080, 186.000],
  ["M9", 453.080, 188.000],
  ["M9", 493.080, 172.000],
  ["M9", 493.080, 174.000],
  ["M9", 493.080, 176.000],
  ["M9", 493.080, 178.000],
  ["M9", 493.080, 180.000],
  ["M9", 493.080, 182.000],
  ["M9", 493.080, 184.000],
  ["M9", 493.080, 186.000],
  ["M9", 493.080, 188.000],
  ["M9", 533.080, 172.000],
  ["M9", 533.080, 174.000],
  ["M9", 533.080, 176.000],
  ["M9", 533.080, 178.000],
  ["M9", 533.080, 180.000],
  ["M9", 533.080, 182.000],
  ["M9", 533.080, 184.000],
  ["M9", 533.080, 186.000],
  ["M9", 533.080, 188.000],
  ["M9", 573.080, 172.000],
  ["M9", 573.080, 174.000],
  ["M9", 573.080, 176.000],
  ["M9", 573.080, 178.000],
  ["M9", 573.080, 180.000],
  ["M9", 573.080, 182.000],
  ["M9", 573.080, 184.000],
  ["M9", 573.080, 186.000],
  ["M9", 573.080, 188.000],
  ["M9", 613.080, 172.000],
  ["M9", 613.080, 174.000],
  ["M9", 613.080, 176.000],
  ["M9", 613.080, 178.000],
  ["M9", 613.080, 180.000],
  ["M9", 613.080, 182.000],
  ["M9", 613.080, 184.000],
  ["M9", 613.080, 186.000],
  ["M9", 613.080, 188.000],
  ["M9", 653.080, 172.000],
  ["M9", 653.080, 174.000],
  ["M9", 653.080, 176.000],
  ["M9", 653.080, 178.000],
  ["M9", 653.080, 180.000],
  ["M9", 653.080, 182.000],
  ["M9", 653.080, 184.000],
  ["M9", 653.080, 186.000],
  ["M9", 653.080, 188.000],
]
sources.VSS = [
  ["M9", 43.080, 32.000],
  ["M9", 43.080, 34.000],
  ["M9", 43.080, 36.000],
  ["M9", 43.080, 38.000],
  ["M9", 43.080, 40.000],
  ["M9", 43.080, 42.000],
  ["M9", 43.080, 44.000],
  ["M9", 43.080, 46.000],
  ["M9", 43.080, 48.000],
  ["M9", 83.080, 32.000],
  ["M9", 83.080, 34.000],
  ["M9", 83.080, 36.000],
  ["M9", 83.080, 38.000],
  ["M9", 83.080, 40.000],
  ["M9", 83.080, 42.000],
  ["M9", 83.080, 44.000],
  ["M9", 83.080, 46.000],
  ["M9", 83.080, 48.000],
  ["M9", 123.080, 32.000],
  ["M9", 123.080, 34.000],
  ["M9", 123.080, 36.000],
  ["M9", 123.080, 38.000],
  ["M9", 123.080, 40.000],
  ["M9", 123.080, 42.000],
  ["M9", 123.080, 44.000],
  ["M9", 123.080, 46.000],
  ["M9", 123.080, 48.000],
  ["M9", 163.080, 32.000],
  ["M9", 163.080, 34.000],
  ["M9", 163.080, 36.000],
  ["M9", 163.080, 38.000],
  ["M9", 163.080, 40.000],
  ["M9", 163.080, 42.000],
  ["M9", 163.080, 44.000],
  ["M9", 163.080, 46.000],
  ["M9", 163.080, 48.000],
  ["M9", 203.080, 32.000],
  ["M9", 203.080, 34.000],
  ["M9", 203.080, 36.000],
  ["M9", 203.080, 38.000],
  ["M9", 203.080, 40.000],
  ["M9", 203.080, 42.000],
  ["M9", 203.080, 44.000],
  ["M9", 203.080, 46.000],
  ["M9", 203.080, 48.000],
  ["M9", 243.080, 32.000],
  ["M9", 243.080, 34.000],
  ["M9", 243.080, 36.000],
  ["M9", 243.080, 38.000],
  ["M9", 243.080, 40.000],
  ["M9", 243.080, 42.000],
  ["M9", 243.080, 44.000],
  ["M9", 243.080, 46.000],
  ["M9", 243.080, 48.000],
  ["M9", 283.080, 32.000],
  ["M9", 283.080, 34.000],
  ["M9", 283.080, 36.000],
  ["M9", 283.080, 38.000],
  ["M9", 283.080, 40.000],
  ["M9", 283.080, 42.000],
  ["M9", 283.080, 44.000],
  ["M9", 283.080, 46.000],
  ["M9", 283.080, 48.000],
  ["M9", 323.080, 32.000],
  ["M9", 323.080, 34.000],
  ["M9", 323.080, 36.000],
  ["M9", 323.080, 38.000],
  ["M9", 323.080, 40.000],
  ["M9", 323.080, 42.000],
  ["M9", 323.080, 44.000],
  ["M9", 323.080, 46.000],
  ["M9", 323.080, 48.000],
  ["M9", 363.080, 32.000],
  ["M9", 363.080, 34.000],
  ["M9", 363.080, 36.000],
  ["M9", 363.080, 38.000],
  ["M9", 363.080, 40.000],
  ["M9", 363.080, 42.000],
  ["M9", 363.080, 44.000],
  ["M9", 363.080, 46.000],
  ["M9", 363.080, 48.000],
  ["M9", 403.080, 32.000],
  ["M9", 403.080, 34.000],
  ["M9", 403.080, 36.000],
  ["M9", 403.080, 38.000],
  ["M9", 403.080, 40.000],
  ["M9", 403.080, 42.000],
  ["M9", 403.080, 44.000],
  ["M9", 403.080, 46.000],
  ["M9", 403.080, 48.000],
  ["M9", 443.080, 32.000],
  ["M9", 443.080, 34.000],
  ["M9", 443.080, 36.000],
  ["M9", 443.080, 38.000],
  ["M9", 443.080, 40.000],
  ["M9", 443.080, 42.000],
  ["M9", 443.080, 44.000],
  ["M9", 443.080, 46.000],
  ["M9", 443.080, 48.000],
  ["M9", 483.080, 32.000],
  ["M9", 483.080, 34.000],
  ["M9", 483.080, 36.000],
  ["M9", 483.080, 38.000],
  ["M9", 483.080, 40.000],
  ["M9", 483.080, 42.000],
  ["M9", 483.080, 44.000],
  ["M9", 483.080, 46.000],
  ["M9", 483.080, 48.000],
  ["M9", 523.080, 32.000],
  ["M9", 523.080, 34.000],
  ["M9", 523.080, 36.000],
  ["M9", 523.080, 38.000],
  ["M9", 523.080, 40.000],
  ["M9", 523.080, 42.000],
  ["M9", 523.080, 44.000],
  ["M9", 523.080, 46.000],
  ["M9", 523.080, 48.000],
  ["M9", 563.080, 32.000],
  ["M9", 563.080, 34.000],
  ["M9", 563.080, 36.000],
  ["M9", 563.080, 38.000],
  ["M9", 563.080, 40.000],
  ["M9", 563.080, 42.000],
  ["M9", 563.080, 44.000],
  ["M9", 563.080, 46.000],
  ["M9", 563.080, 48.000],
  ["M9", 603.080, 32.000],
  ["M9", 603.080, 34.000],
  ["M9", 603.080, 36.000],
  ["M9", 603.080, 38.000],
  ["M9", 603.080, 40.000],
  ["M9", 603.080, 42.000],
  ["M9", 603.080, 44.000],
  ["M9", 603.080, 46.000],
  ["M9", 603.080, 48.000],
  ["M9", 643.080, 32.000],
  ["M9", 643.080, 34.000],
  ["M9", 643.080, 36.000],
  ["M9", 643.080, 38.000],
  ["M9", 643.080, 40.000],
  ["M9", 643.080, 42.000],
  ["M9", 643.080, 44.000],
  ["M9", 643.080, 46.000],
  ["M9", 643.080, 48.000],
  ["M9", 43.080, 72.000],
  ["M9", 43.080, 74.000],
  ["M9", 43.080, 76.000],
  ["M9", 43.080, 78.000],
  ["M9", 43.080, 80.000],
  ["M9", 43.080, 82.000],
  ["M9", 43.080, 84.000],
  ["M9", 43.080, 86.000],
  ["M9", 43.080, 88.000],
  ["M9", 83.080, 72.000],
  ["M9", 83.080, 74.000],
  ["M9", 83.080, 76.000],
  ["M9", 83.080, 78.000],
  ["M9", 83.080, 80.000],
  ["M9", 83.080, 82.000],
  ["M9", 83.080, 84.000],
  ["M9", 83.080, 86.000],
  ["M9", 83.080, 88.000],
  ["M9", 123.080, 72.000],
  ["M9", 123.080, 74.000],
  ["M9", 123.080, 76.000],
  ["M9", 123.080, 78.000],
  ["M9", 123.080, 80.000],
  ["M9", 123.080, 82.000],
  ["M9", 123.080, 84.000],
  ["M9", 123.080, 86.000],
  ["M9", 123.080, 88.000],
  ["M9", 163.080, 72.000],
  ["M9", 163.080, 74.000],
  ["M9", 163.080, 76.000],
  ["M9", 163.080, 78.000],
  ["M9", 163.080, 80.000],
  ["M9", 163.080, 82.000],
  ["M9", 163.080, 84.000],
  ["M9", 163.080, 86.000],
  ["M9", 163.080, 88.000],
  ["M9", 203.080, 72.000],
  ["M9", 203.080, 74.000],
  ["M9", 203.080, 76.000],
  ["M9", 203.080, 78.000],
  ["M9", 203.080, 80.000],
  ["M9", 203.080, 82.000],
  ["M9", 203.080, 84.000],
  ["M9", 203.080, 86.000],
  ["M9", 203.080, 88.000],
  ["M9", 243.080, 72.000],
  ["M9", 243.080, 74.000],
  ["M9", 243.080, 76.000],
  ["M9", 243.080, 78.000],
  ["M9", 243.080, 80.000],
  ["M9", 243.080, 82.000],
  ["M9", 243.080, 84.000],
  ["M9", 243.080, 86.000],
  ["M9", 243.080, 88.000],
  ["M9", 283.080, 72.000],
  ["M9", 283.080, 74.000],
  ["M9", 283.080, 76.000],
  ["M9", 283.080, 78.000],
  ["M9", 283.080, 80.000],
  ["M9", 283.080, 82.000],
  ["M9", 283.080, 84.000],
  ["M9", 283.080, 86.000],
  ["M9", 283.080, 88.000],
  ["M9", 323.080, 72.000],
  ["M9", 323.080, 74.000],
  ["M9", 323.080, 76.000],
  ["M9", 323.080, 78.000],
  ["M9", 323.080, 80.000],
  ["M9", 323.080, 82.000],
  ["M9", 323.080, 84.000],
  ["M9", 323.080, 86.000],
  ["M9", 323.080, 88.000],
  ["M9", 363.080, 72.000],
  ["M9", 363.080, 74.000],
  ["M9", 363.080, 76.000],
  ["M9", 363.080, 78.000],
  ["M9", 363.080, 80.000],
  ["M9", 363.080, 82.000],
  ["M9", 363.080, 84.000],
  ["M9", 363.080, 86.000],
  ["M9", 363.080, 88.000],
  ["M9", 403.080, 72.000],
  ["M9", 403.080, 74.000],
  ["M9", 403.080, 76.000],
  ["M9", 403.080, 78.000],
  ["M9", 403.080, 80.000],
  ["M9", 403.080, 82.000],
  ["M9", 403.080, 84.000],
  ["M9", 403.080, 86.000],
  ["M9", 403.080, 88.000],
  ["M9", 443.080, 72.000],
  ["M9", 443.080, 74.000],
  ["M9", 443.080, 76.000],
  ["M9", 443.080, 78.000],
  ["M9", 443.080, 80.000],
  ["M9", 443.080, 82.000],
  ["M9", 443.080, 84.000],
  ["M9", 443.080, 86.000],
  ["M9", 443.080, 88.000],
  ["M9", 483.080, 72.000],
  ["M9", 483.080, 74.000],
  ["M9", 483.080, 76.000],
  ["M9", 483.080, 78.000],
  ["M9", 483.080, 80.000],
  ["M9", 483.080, 82.000],
  ["M9", 483.080, 84.000],
  ["M9", 483.080, 86.000],
  ["M9", 483.080, 88.000],
  ["M9", 523.080, 72.000],
  ["M9", 523.080, 74.000],
  ["M9", 523.080, 76.000],
  ["M9", 523.080, 78.000],
  ["M9", 523.080, 80.000],
  ["M9", 523.080, 82.000],
  ["M9", 523.080, 84.000],
  ["M9", 523.080, 86.000],
  ["M9", 523.080, 88.000],
  ["M9", 563.080, 72.000],
  ["M9", 563.080, 74.000],
  ["M9", 563.080, 76.000],
  ["M9", 563.080, 78.000],
  ["M9", 563.080, 80.000],
  ["M9", 563.080, 82.000],
  ["M9", 563.080, 84.000],
  ["M9", 563.080, 86.000],
  ["M9", 563.080, 88.000],
  ["M9", 603.080, 72.000],
  ["M9", 603.080, 74.000],
  ["M9", 603.080, 76.000],
  ["M9", 603.080, 78.000],
  ["M9", 603.080, 80.000],
  ["M9", 603.080, 82.000],
  ["M9", 603.080, 84.000],
  ["M9", 603.080, 86.000],
  ["M9", 603.080, 88.000],
  ["M9", 643.080, 72.000],
  ["M9", 643.080, 74.000],
  ["M9", 643.080, 76.000],
  ["M9", 643.080, 78.000],
  ["M9", 643.080, 80.000],
  ["M9", 643.080, 82.000],
  ["M9", 643.080, 84.000],
  ["M9", 643.080, 86.000],
  ["M9", 643.080, 88.000],
  ["M9", 43.080, 112.000],
  ["M9", 43.080, 114.000],
  ["M9", 43.080, 116.000],
  ["M9", 43.080, 118.000],
  ["M9", 43.080, 120.000],
  ["M9", 43.080, 122.000],
  ["M9", 43.080, 124.000],
  ["M9", 43.080, 126.000],
  ["M9", 43.080, 128.000],
  ["M9", 83.080, 112.000],
  ["M9", 83.080, 114.000],
  ["M9", 83.080, 116.000],
  ["M9", 83.080, 118.000],
  ["M9", 83.080, 120.000],
  ["M9", 83.080, 122.000],
  ["M9", 83.080, 124.000],
  ["M9", 83.080, 126.000],
  ["M9", 83.080, 128.000],
  ["M9", 123.080, 112.000],
  ["M9", 123.080, 114.000],
  ["M9", 123.080, 116.000],
  ["M9", 123.080, 118.000],
  ["M9", 123.080, 120.000],
  ["M9", 123.080, 122.000],
  ["M9", 123.080, 124.000],
  ["M9", 123.080, 126.000],
  ["M9", 123.080, 128.000],
  ["M9", 163.080, 112.000],
  ["M9", 163.080, 114.000],
  ["M9", 163.080, 116.000],
  ["M9", 163.080, 118.000],
  ["M9", 163.080, 120.000],
  ["M9", 163.080, 122.000],
  ["M9", 163.080, 124.000],
  ["M9", 163.080, 126.000],
  ["M9", 163.080, 128.000],
  ["M9", 203.080, 112.000],
  ["M9", 203.080, 114.000],
  ["M9", 203.080, 116.000],
  ["M9", 203.080, 118.000],
  ["M9", 203.080, 120.000],
  ["M9", 203.080, 122.000],
  ["M9", 203.080, 124.000],
  ["M9", 203.080, 126.000],
  ["M9", 203.080, 128.000],
  ["M9", 243.080, 112.000],
  ["M9", 243.080, 114.000],
  ["M9", 243.080, 116.000],
  ["M9", 243.080, 118.000],
  ["M9", 243.080, 120.000],
  ["M9", 243.080, 122.000],
  ["M9", 243.080, 124.000],
  ["M9", 243.080, 126.000],
  ["M9", 243.080, 128.000],
  ["M9", 283.080, 112.000],
  ["M9", 283.080, 114.000],
  ["M9", 283.080, 116.000],
  ["M9", 283.080, 118.000],
  ["M9", 283.080, 120.000],
  ["M9", 283.080, 122.000],
  ["M9", 283.080, 124.000],
  ["M9", 283.080, 126.000],
  ["M9", 283.080, 128.000],
  ["M9", 323.080, 112.000],
  ["M9", 323.080, 114.000],
  ["M9", 323.080, 116.000],
  ["M9", 323.080, 118.000],
  ["M9", 323.080, 120.000],
  ["M9", 323.080, 122.000],
  ["M9", 323.080, 124.000],
  ["M9", 323.080, 126.000],
  ["M9", 323.080, 128.000],
  ["M9", 363.080, 112.000],
  ["M9", 363.080, 114.000],
  ["M9", 363.080, 116.000],
  ["M9", 363.080, 118.000],
  ["M9", 363.080, 120.000],
  ["M9", 363.080, 122.000],
  ["M9", 363.080, 124.000],
  ["M9", 363.080, 126.000],
  ["M9", 363.080, 128.000],
  ["M9", 403.080, 112.000],
  ["M9", 403.080, 114.000],
  ["M9", 403.080, 116.000],
  ["M9", 403.080, 118.000],
  ["M9", 403.080, 120.000],
  ["M9", 403.080, 122.000],
  ["M9", 403.080, 124.000],
  ["M9", 403.080, 126.000],
  ["M9", 403.080, 128.000],
  ["M9", 443.080, 112.000],
  ["M9", 443.080, 114.000],
  ["M9", 443.080, 116.000],
  ["M9", 443.080, 118.000],
  ["M9", 443.080, 120.000],
  ["M9", 443.080, 122.000],
  ["M9", 443.080, 124.000],
  ["M9", 443.080, 126.000],
  ["M9", 443.080, 128.000],
  ["M9", 483.080, 112.000],
  ["M9", 483.080, 114.000],
  ["M9", 483.080, 116.000],
  ["M9", 483.080, 118.000],
  ["M9", 483.080, 120.000],
  ["M9", 483.080, 122.000],
  ["M9", 483.080, 124.000],
  ["M9", 483.080, 126.000],
  ["M9", 483.080, 128.000],
  ["M9", 523.080, 112.000],
  ["M9", 523.080, 114.000],
  ["M9", 523.080, 116.000],
  ["M9", 523.080, 118.000],
  ["M9", 523.080, 120.000],
  ["M9", 523.080, 122.000],
  ["M9", 523.080, 124.000],
  ["M9", 523.080, 126.000],
  ["M9", 523.080, 128.000],
  ["M9", 563.080, 112.000],
  ["M9", 563.080, 114.000],
  ["M9", 563.080, 116.000],
  ["M9", 563.080, 118.000],
  ["M9", 563.080, 120.000],
  ["M9", 563.080, 122.000],
  ["M9", 563.080, 124.000],
  ["M9", 563.080, 126.000],
  ["M9", 563.080, 128.000],
  ["M9", 603.080, 112.000],
  ["M9", 603.080, 114.000],
  ["M9", 603.080, 116.000],
  ["M9", 603.080, 118.000],
  ["M9", 603.080, 120.000],
  ["M9", 603.080, 122.000],
  ["M9", 603.080, 124.000],
  ["M9", 603.080, 126.000],
  ["M9", 603.080, 128.000],
  ["M9", 643.080, 112.000],
  ["M9", 643.080, 114.000],
  ["M9", 643.080, 116.000],
  ["M9", 643.080, 118.000],
  ["M9", 643.080, 120.000],
  ["M9", 643.080, 122.000],
  ["M9", 643.080, 124.000],
  ["M9", 643.080, 126.000],
  ["M9", 643.080, 128.000],
  ["M9", 43.080, 152.000],
  ["M9", 43.080, 154.000],
  ["M9", 43.080, 156.000],
  ["M9", 43.080, 158.000],
  ["M9", 43.080, 160.000],
  ["M9", 43.080, 162.000],
  ["M9", 43.080, 164.000],
  ["M9", 43.080, 166.000],
  ["M9", 43.080, 168.000],
  ["M9", 83.080, 152.000],
  ["M9", 83.080, 154.000],
  ["M9", 83.080, 156.000],
  ["M9", 83.080, 158.000],
  ["M9", 83.080, 160.000],
  ["M9", 83.080, 162.000],
  ["M9", 83.080, 164.000],
  ["M9", 83.080, 166.000],
  ["M9", 83.080, 168.000],
  ["M9", 123.080, 152.000],
  ["M9", 123.080, 154.000],
  ["M9", 123.080, 156.000],
  ["M9", 123.080, 158.000],
  ["M9", 123.080, 160.000],
  ["M9", 123.080, 162.000],
  ["M9", 123.080, 164.000],
  ["M9", 123.080, 166.000],
  ["M9", 123.080, 168.000],
  ["M9", 163.080, 152.000],
  ["M9", 163.080, 154.000],
  ["M9", 163.080, 156.000],
  ["M9", 163.080, 158.000],
  ["M9", 163.080, 160.000],
  ["M9", 163.080, 162.000],
  ["M9", 163.080, 164.000],
  ["M9", 163.080, 166.000],
  ["M9", 163.080, 168.000],
  ["M9", 203.080, 152.000],
  ["M9", 203.080, 154.000],
  ["M9", 203.080, 156.000],
  ["M9", 203.080, 158.000],
  ["M9", 203.080, 160.000],
  ["M9", 203.080, 162.000],
  ["M9", 203.080, 164.000],
  ["M9", 203.080, 166.000],
  ["M9", 203.080, 168.000],
  ["M9", 243.080, 152.000],
  ["M9", 243.080, 154.000],
  ["M9", 243.080, 156.000],
  ["M9", 243.080, 158.000],
  ["M9", 243.080, 160.000],
  ["M9", 243.080, 162.000],
  ["M9", 243.080, 164.000],
  ["M9", 243.080, 166.000],
  ["M9", 243.080, 168.000],
  ["M9", 283.080, 152.000],
  ["M9", 283.080, 154.000],
  ["M9", 283.080, 156.000],
  ["M9", 283.080, 158.000],
  ["M9", 283.080, 160.000],
  ["M9", 283.080, 162.000],
  ["M9", 283.080, 164.000],
  ["M9", 283.080, 166.000],
  ["M9", 283.080, 168.000],
  ["M9", 323.080, 152.000],
  ["M9", 323.080, 154.000],
  ["M9", 323.080, 156.000],
  ["M9", 323.080, 158.000],
  ["M9", 323.080, 160.000],
  ["M9", 323.080, 162.000],
  ["M9", 323.080, 164.000],
  ["M9", 323.080, 166.000],
  ["M9", 323.080, 168.000],
  ["M9", 363.080, 152.000],
  ["M9", 363.080, 154.000],
  ["M9", 363.080, 156.000],
  ["M9", 363.080, 158.000],
  ["M9", 363.080, 160.000],
  ["M9", 363.080, 162.000],
  ["M9", 363.080, 164.000],
  ["M9", 363.080, 166.000],
  ["M9", 363.080, 168.000],
  ["M9", 403.080, 152.000],
  ["M9", 403.080, 154.000],
  ["M9", 403.080, 156.000],
  ["M9", 403.080, 158.000],
  ["M9", 403.080, 160.000],
  ["M9", 403.080, 162.000],
  ["M9", 403.080, 164.000],
  ["M9", 403.080, 166.000],
  ["M9", 403.080, 168.000],
  ["M9", 443.080, 152.000],
  ["M9", 443.080, 154.000],
  ["M9", 443.080, 156.000],
  ["M9", 443.080, 158.000],
  ["M9", 443.080, 160.000],
  ["M9", 443.080, 162.000],
  ["M9", 443.080, 164.000],
  ["M9", 443.080, 166.000],
  ["M9", 443.080, 168.000],
  ["M9", 483.080, 152.000],
  ["M9", 483.080, 154.000],
  ["M9", 483.080, 156.000],
  ["M9", 483.080, 158.000],
  ["M9", 483.080, 160.000],
  ["M9", 483.080, 162.000],
  ["M9", 483.080, 164.000],
  ["M9", 483.080, 166.000],
  ["M9", 483.080, 168.000],
  ["M9", 523.080, 152.000],
  ["M9", 523.080, 154.000],
  ["M9", 523.080, 156.000],
  ["M9", 523.080, 158.000],
  ["M9", 523.080, 160.000],
  ["M9", 523.080, 162.000],
  ["M9", 523.080, 164.000],
  ["M9", 523.080, 166.000],
  ["M9", 523.080, 168.000],
  ["M9", 563.080, 152.000],
  ["M9", 563.080, 154.000],
  ["M9", 563.080, 156.000],
  ["M9", 563.080, 158.000],
  ["M9", 563.080, 160.000],
  ["M9", 563.080, 162.000],
  ["M9", 563.080, 164.000],
  ["M9", 563.080, 166.000],
  ["M9", 563.080, 168.000],
  ["M9", 603.080, 152.000],
  ["M9", 603.080, 154.000],
  ["M9", 603.080, 156.000],
  ["M9", 603.080, 158.000],
  ["M9", 603.080, 160.000],
  ["M9", 603.080, 162.000],
  ["M9", 603.080, 164.000],
  ["M9", 603.080, 166.000],
  ["M9", 603.080, 168.000],
  ["M9", 643.080, 152.000],
  ["M9", 643.080, 154.000],
  ["M9", 643.080, 156.000],
  ["M9", 643.080, 158.000],
  ["M9", 643.080, 160.000],
  ["M9", 643.080, 162.000],
  ["M9", 643.080, 164.000],
  ["M9", 643.080, 166.000],
  ["M9", 643.080, 168.000],
  ["M9", 43.080, 192.000],
  ["M9", 43.080, 194.000],
  ["M9", 43.080, 196.000],
  ["M9", 43.080, 198.000],
  ["M9", 43.080, 200.000],
  ["M9", 43.080, 202.000],
  ["M9", 43.080, 204.000],
  ["M9", 43.080, 204.129],
  ["M9", 83.080, 192.000],
  ["M9", 83.080, 194.000],
  ["M9", 83.080, 196.000],
  ["M9", 83.080, 198.000],
  ["M9", 83.080, 200.000],
  ["M9", 83.080, 202.000],
  ["M9", 83.080, 204.000],
  ["M9", 83.080, 204.129],
  ["M9", 123.080, 192.000],
  ["M9", 123.080, 194.000],
  ["M9", 123.080, 196.000],
  ["M9", 123.080, 198.000],
  ["M9", 123.080, 200.000],
  ["M9", 123.080, 202.000],
  ["M9", 123.080, 204.000],
  ["M9", 123.080, 204.129],
  ["M9", 163.080, 192.000],
  ["M9", 163.080, 194.000],
  ["M9", 163.080, 196.000],
  ["M9", 163.080, 198.000],
  ["M9", 163.080, 200.000],
  ["M9", 163.080, 202.000],
  ["M9", 163.080, 204.000],
  ["M9", 163.080, 204.129],
  ["M9", 203.080, 192.000],
  ["M9", 203.080, 194.000],
  ["M9", 203.080, 196.000],
  ["M9", 203.080, 198.000],
  ["M9", 203.080, 200.000],
  ["M9", 203.080, 202.000],
  ["M9", 203.080, 204.000],
  ["M9", 203.080, 204.129],
  ["M9", 243.080, 192.000],
  ["M9", 243.080, 194.000],
  ["M9", 243.080, 196.000],
  ["M9", 243.080, 198.000],
  ["M9", 243.080, 200.000],
  ["M9", 243.080, 202.000],
  ["M9", 243.080, 204.000],
  ["M9", 243.080, 204.129],
  ["M9", 283.080, 192.000],
  ["M9", 283.080, 194.000],
  ["M9", 283.080, 196.000],
  ["M9", 283.080, 198.000],
  ["M9", 283.080, 200.000],
  ["M9", 283.080, 202.000],
  ["M9", 283.080, 204.000],
  ["M9", 283.080, 204.129],
  ["M9", 323.080, 192.000],
  ["M9", 323.080, 194.000],
  ["M9", 323.080, 196.000],
  ["M9", 323.080, 198.000],
  ["M9", 323.080, 200.000],
  ["M9", 323.080, 202.000],
  ["M9", 323.080, 204.000],
  ["M9", 323.080, 204.129],
  ["M9", 363.080, 192.000],
  ["M9", 363.080, 194.000],
  ["M9", 363.080, 196.000],
  ["M9", 363.080, 198.000],
  ["M9", 363.080, 200.000],
  ["M9", 363.080, 202.000],
  ["M9", 363.080, 204.000],
  ["M9", 363.080, 204.129],
  ["M9", 403.080, 192.000],
  ["M9", 403.080, 194.000],
  ["M9", 403.080, 196.000],
  ["M9", 403.080, 198.000],
  ["M9", 403.080, 200.000],
  ["M9", 403.080, 202.000],
  ["M9", 403.080, 204.000],
  ["M9", 403.080, 204.129],
  ["M9", 443.080, 192.000],
  ["M9", 443.080, 194.000],
  ["M9", 443.080, 196.000],
  ["M9", 443.080, 198.000],
  ["M9", 443.080, 200.000],
  ["M9", 443.080, 202.000],
  ["M9", 443.080, 204.000],
  ["M9", 443.080, 204.129],
  ["M9", 483.080, 192.000],
  ["M9", 483.080, 194.000],
  ["M9", 483.080, 196.000],
  ["M9", 483.080, 198.000],
  ["M9", 483.080, 200.000],
  ["M9", 483.080, 202.000],
  ["M9", 483.080, 204.000],
  ["M9", 483.080, 204.129],
  ["M9", 523.080, 192.000],
  ["M9", 523.080, 194.000],
  ["M9", 523.080, 196.000],
  ["M9", 523.080, 198.000],
  ["M9", 523.080, 200.000],
  ["M9", 523.080, 202.000],
  ["M9", 523.080, 204.000],
  ["M9", 523.080, 204.129],
  ["M9", 563.080, 192.000],
  ["M9", 563.080, 194.000],
  ["M9", 563.080, 196.000],
  ["M9", 563.080, 198.000],
  ["M9", 563.080, 200.000],
  ["M9", 563.080, 202.000],
  ["M9", 563.080, 204.000],
  ["M9", 563.080, 204.129],
  ["M9", 603.080, 192.000],
  ["M9", 603.080, 194.000],
  ["M9", 603.080, 196.000],
  ["M9", 603.080, 198.000],
  ["M9", 603.080, 200.000],
  ["M9", 603.080, 202.000],
  ["M9", 603.080, 204.000],
  ["M9", 603.080, 204.129],
  ["M9", 643.080, 192.000],
  ["M9", 643.080, 194.000],
  ["M9", 643.080, 196.000],
  ["M9", 643.080, 198.000],
  ["M9", 643.080, 200.000],
  ["M9", 643.080, 202.000],
  ["M9", 643.080, 204.000],
  ["M9", 643.080, 204.129],
]
