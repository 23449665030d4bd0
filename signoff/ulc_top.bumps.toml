# Bump feed points of ulc_top, written by scripts/gen_bump_sources.py
# from the top's layout: 16 um bumps on a 50 um grid for each rail,
# fed at points 4 um apart along each M9 stripe of the rail under a bump.
# Do not edit; run the script again when the die or the grid changes.

[power]
sources.VDD = [["M9", 30.0, 19.0], ["M9", 30.0, 23.0], ["M9", 30.0, 27.0], ["M9", 30.0, 31.0], ["M9", 19.2, 19.0], ["M9", 19.2, 23.0], ["M9", 19.2, 27.0], ["M9", 19.2, 31.0], ["M9", 73.2, 19.0], ["M9", 73.2, 23.0], ["M9", 73.2, 27.0], ["M9", 73.2, 31.0], ["M9", 127.2, 19.0], ["M9", 127.2, 23.0], ["M9", 127.2, 27.0], ["M9", 127.2, 31.0], ["M9", 181.2, 19.0], ["M9", 181.2, 23.0], ["M9", 181.2, 27.0], ["M9", 181.2, 31.0], ["M9", 170.4, 19.0], ["M9", 170.4, 23.0], ["M9", 170.4, 27.0], ["M9", 170.4, 31.0], ["M9", 224.4, 19.0], ["M9", 224.4, 23.0], ["M9", 224.4, 27.0], ["M9", 224.4, 31.0], ["M9", 278.4, 19.0], ["M9", 278.4, 23.0], ["M9", 278.4, 27.0], ["M9", 278.4, 31.0], ["M9", 267.6, 19.0], ["M9", 267.6, 23.0], ["M9", 267.6, 27.0], ["M9", 267.6, 31.0], ["M9", 332.4, 19.0], ["M9", 332.4, 23.0], ["M9", 332.4, 27.0], ["M9", 332.4, 31.0], ["M9", 321.6, 19.0], ["M9", 321.6, 23.0], ["M9", 321.6, 27.0], ["M9", 321.6, 31.0], ["M9", 375.6, 19.0], ["M9", 375.6, 23.0], ["M9", 375.6, 27.0], ["M9", 375.6, 31.0], ["M9", 429.6, 19.0], ["M9", 429.6, 23.0], ["M9", 429.6, 27.0], ["M9", 429.6, 31.0], ["M9", 418.8, 19.0], ["M9", 418.8, 23.0], ["M9", 418.8, 27.0], ["M9", 418.8, 31.0], ["M9", 472.8, 19.0], ["M9", 472.8, 23.0], ["M9", 472.8, 27.0], ["M9", 472.8, 31.0], ["M9", 526.8, 19.0], ["M9", 526.8, 23.0], ["M9", 526.8, 27.0], ["M9", 526.8, 31.0], ["M9", 580.8, 19.0], ["M9", 580.8, 23.0], ["M9", 580.8, 27.0], ["M9", 580.8, 31.0], ["M9", 570.0, 19.0], ["M9", 570.0, 23.0], ["M9", 570.0, 27.0], ["M9", 570.0, 31.0], ["M9", 30.0, 69.0], ["M9", 30.0, 73.0], ["M9", 30.0, 77.0], ["M9", 30.0, 81.0], ["M9", 19.2, 69.0], ["M9", 19.2, 73.0], ["M9", 19.2, 77.0], ["M9", 19.2, 81.0], ["M9", 73.2, 69.0], ["M9", 73.2, 73.0], ["M9", 73.2, 77.0], ["M9", 73.2, 81.0], ["M9", 127.2, 69.0], ["M9", 127.2, 73.0], ["M9", 127.2, 77.0], ["M9", 127.2, 81.0], ["M9", 181.2, 69.0], ["M9", 181.2, 73.0], ["M9", 181.2, 77.0], ["M9", 181.2, 81.0], ["M9", 170.4, 69.0], ["M9", 170.4, 73.0], ["M9", 170.4, 77.0], ["M9", 170.4, 81.0], ["M9", 224.4, 69.0], ["M9", 224.4, 73.0], ["M9", 224.4, 77.0], ["M9", 224.4, 81.0], ["M9", 278.4, 69.0], ["M9", 278.4, 73.0], ["M9", 278.4, 77.0], ["M9", 278.4, 81.0], ["M9", 267.6, 69.0], ["M9", 267.6, 73.0], ["M9", 267.6, 77.0], ["M9", 267.6, 81.0], ["M9", 332.4, 69.0], ["M9", 332.4, 73.0], ["M9", 332.4, 77.0], ["M9", 332.4, 81.0], ["M9", 321.6, 69.0], ["M9", 321.6, 73.0], ["M9", 321.6, 77.0], ["M9", 321.6, 81.0], ["M9", 375.6, 69.0], ["M9", 375.6, 73.0], ["M9", 375.6, 77.0], ["M9", 375.6, 81.0], ["M9", 429.6, 69.0], ["M9", 429.6, 73.0], ["M9", 429.6, 77.0], ["M9", 429.6, 81.0], ["M9", 418.8, 69.0], ["M9", 418.8, 73.0], ["M9", 418.8, 77.0], ["M9", 418.8, 81.0], ["M9", 472.8, 69.0], ["M9", 472.8, 73.0], ["M9", 472.8, 77.0], ["M9", 472.8, 81.0], ["M9", 526.8, 69.0], ["M9", 526.8, 73.0], ["M9", 526.8, 77.0], ["M9", 526.8, 81.0], ["M9", 580.8, 69.0], ["M9", 580.8, 73.0], ["M9", 580.8, 77.0], ["M9", 580.8, 81.0], ["M9", 570.0, 69.0], ["M9", 570.0, 73.0], ["M9", 570.0, 77.0], ["M9", 570.0, 81.0], ["M9", 30.0, 119.0], ["M9", 30.0, 123.0], ["M9", 30.0, 127.0], ["M9", 30.0, 131.0], ["M9", 19.2, 119.0], ["M9", 19.2, 123.0], ["M9", 19.2, 127.0], ["M9", 19.2, 131.0], ["M9", 73.2, 119.0], ["M9", 73.2, 123.0], ["M9", 73.2, 127.0], ["M9", 73.2, 131.0], ["M9", 127.2, 119.0], ["M9", 127.2, 123.0], ["M9", 127.2, 127.0], ["M9", 127.2, 131.0], ["M9", 181.2, 119.0], ["M9", 181.2, 123.0], ["M9", 181.2, 127.0], ["M9", 181.2, 131.0], ["M9", 170.4, 119.0], ["M9", 170.4, 123.0], ["M9", 170.4, 127.0], ["M9", 170.4, 131.0], ["M9", 224.4, 119.0], ["M9", 224.4, 123.0], ["M9", 224.4, 127.0], ["M9", 224.4, 131.0], ["M9", 278.4, 119.0], ["M9", 278.4, 123.0], ["M9", 278.4, 127.0], ["M9", 278.4, 131.0], ["M9", 267.6, 119.0], ["M9", 267.6, 123.0], ["M9", 267.6, 127.0], ["M9", 267.6, 131.0], ["M9", 332.4, 119.0], ["M9", 332.4, 123.0], ["M9", 332.4, 127.0], ["M9", 332.4, 131.0], ["M9", 321.6, 119.0], ["M9", 321.6, 123.0], ["M9", 321.6, 127.0], ["M9", 321.6, 131.0], ["M9", 375.6, 119.0], ["M9", 375.6, 123.0], ["M9", 375.6, 127.0], ["M9", 375.6, 131.0], ["M9", 429.6, 119.0], ["M9", 429.6, 123.0], ["M9", 429.6, 127.0], ["M9", 429.6, 131.0], ["M9", 418.8, 119.0], ["M9", 418.8, 123.0], ["M9", 418.8, 127.0], ["M9", 418.8, 131.0], ["M9", 472.8, 119.0], ["M9", 472.8, 123.0], ["M9", 472.8, 127.0], ["M9", 472.8, 131.0], ["M9", 526.8, 119.0], ["M9", 526.8, 123.0], ["M9", 526.8, 127.0], ["M9", 526.8, 131.0], ["M9", 580.8, 119.0], ["M9", 580.8, 123.0], ["M9", 580.8, 127.0], ["M9", 580.8, 131.0], ["M9", 570.0, 119.0], ["M9", 570.0, 123.0], ["M9", 570.0, 127.0], ["M9", 570.0, 131.0], ["M9", 30.0, 169.0], ["M9", 30.0, 173.0], ["M9", 30.0, 177.0], ["M9", 30.0, 181.0], ["M9", 19.2, 169.0], ["M9", 19.2, 173.0], ["M9", 19.2, 177.0], ["M9", 19.2, 181.0], ["M9", 73.2, 169.0], ["M9", 73.2, 173.0], ["M9", 73.2, 177.0], ["M9", 73.2, 181.0], ["M9", 127.2, 169.0], ["M9", 127.2, 173.0], ["M9", 127.2, 177.0], ["M9", 127.2, 181.0], ["M9", 181.2, 169.0], ["M9", 181.2, 173.0], ["M9", 181.2, 177.0], ["M9", 181.2, 181.0], ["M9", 170.4, 169.0], ["M9", 170.4, 173.0], ["M9", 170.4, 177.0], ["M9", 170.4, 181.0], ["M9", 224.4, 169.0], ["M9", 224.4, 173.0], ["M9", 224.4, 177.0], ["M9", 224.4, 181.0], ["M9", 278.4, 169.0], ["M9", 278.4, 173.0], ["M9", 278.4, 177.0], ["M9", 278.4, 181.0], ["M9", 267.6, 169.0], ["M9", 267.6, 173.0], ["M9", 267.6, 177.0], ["M9", 267.6, 181.0], ["M9", 332.4, 169.0], ["M9", 332.4, 173.0], ["M9", 332.4, 177.0], ["M9", 332.4, 181.0], ["M9", 321.6, 169.0], ["M9", 321.6, 173.0], ["M9", 321.6, 177.0], ["M9", 321.6, 181.0], ["M9", 375.6, 169.0], ["M9", 375.6, 173.0], ["M9", 375.6, 177.0], ["M9", 375.6, 181.0], ["M9", 429.6, 169.0], ["M9", 429.6, 173.0], ["M9", 429.6, 177.0], ["M9", 429.6, 181.0], ["M9", 418.8, 169.0], ["M9", 418.8, 173.0], ["M9", 418.8, 177.0], ["M9", 418.8, 181.0], ["M9", 472.8, 169.0], ["M9", 472.8, 173.0], ["M9", 472.8, 177.0], ["M9", 472.8, 181.0], ["M9", 526.8, 169.0], ["M9", 526.8, 173.0], ["M9", 526.8, 177.0], ["M9", 526.8, 181.0], ["M9", 580.8, 169.0], ["M9", 580.8, 173.0], ["M9", 580.8, 177.0], ["M9", 580.8, 181.0], ["M9", 570.0, 169.0], ["M9", 570.0, 173.0], ["M9", 570.0, 177.0], ["M9", 570.0, 181.0], ["M9", 30.0, 219.0], ["M9", 30.0, 223.0], ["M9", 30.0, 227.0], ["M9", 30.0, 231.0], ["M9", 19.2, 219.0], ["M9", 19.2, 223.0], ["M9", 19.2, 227.0], ["M9", 19.2, 231.0], ["M9", 73.2, 219.0], ["M9", 73.2, 223.0], ["M9", 73.2, 227.0], ["M9", 73.2, 231.0], ["M9", 127.2, 219.0], ["M9", 127.2, 223.0], ["M9", 127.2, 227.0], ["M9", 127.2, 231.0], ["M9", 181.2, 219.0], ["M9", 181.2, 223.0], ["M9", 181.2, 227.0], ["M9", 181.2, 231.0], ["M9", 170.4, 219.0], ["M9", 170.4, 223.0], ["M9", 170.4, 227.0], ["M9", 170.4, 231.0], ["M9", 224.4, 219.0], ["M9", 224.4, 223.0], ["M9", 224.4, 227.0], ["M9", 224.4, 231.0], ["M9", 278.4, 219.0], ["M9", 278.4, 223.0], ["M9", 278.4, 227.0], ["M9", 278.4, 231.0], ["M9", 267.6, 219.0], ["M9", 267.6, 223.0], ["M9", 267.6, 227.0], ["M9", 267.6, 231.0], ["M9", 332.4, 219.0], ["M9", 332.4, 223.0], ["M9", 332.4, 227.0], ["M9", 332.4, 231.0], ["M9", 321.6, 219.0], ["M9", 321.6, 223.0], ["M9", 321.6, 227.0], ["M9", 321.6, 231.0], ["M9", 375.6, 219.0], ["M9", 375.6, 223.0], ["M9", 375.6, 227.0], ["M9", 375.6, 231.0], ["M9", 429.6, 219.0], ["M9", 429.6, 223.0], ["M9", 429.6, 227.0], ["M9", 429.6, 231.0], ["M9", 418.8, 219.0], ["M9", 418.8, 223.0], ["M9", 418.8, 227.0], ["M9", 418.8, 231.0], ["M9", 472.8, 219.0], ["M9", 472.8, 223.0], ["M9", 472.8, 227.0], ["M9", 472.8, 231.0], ["M9", 526.8, 219.0], ["M9", 526.8, 223.0], ["M9", 526.8, 227.0], ["M9", 526.8, 231.0], ["M9", 580.8, 219.0], ["M9", 580.8, 223.0], ["M9", 580.8, 227.0], ["M9", 580.8, 231.0], ["M9", 570.0, 219.0], ["M9", 570.0, 223.0], ["M9", 570.0, 227.0], ["M9", 570.0, 231.0], ["M9", 30.0, 269.0], ["M9", 30.0, 273.0], ["M9", 30.0, 277.0], ["M9", 30.0, 281.0], ["M9", 19.2, 269.0], ["M9", 19.2, 273.0], ["M9", 19.2, 277.0], ["M9", 19.2, 281.0], ["M9", 73.2, 269.0], ["M9", 73.2, 273.0], ["M9", 73.2, 277.0], ["M9", 73.2, 281.0], ["M9", 127.2, 269.0], ["M9", 127.2, 273.0], ["M9", 127.2, 277.0], ["M9", 127.2, 281.0], ["M9", 181.2, 269.0], ["M9", 181.2, 273.0], ["M9", 181.2, 277.0], ["M9", 181.2, 281.0], ["M9", 170.4, 269.0], ["M9", 170.4, 273.0], ["M9", 170.4, 277.0], ["M9", 170.4, 281.0], ["M9", 224.4, 269.0], ["M9", 224.4, 273.0], ["M9", 224.4, 277.0], ["M9", 224.4, 281.0], ["M9", 278.4, 269.0], ["M9", 278.4, 273.0], ["M9", 278.4, 277.0], ["M9", 278.4, 281.0], ["M9", 267.6, 269.0], ["M9", 267.6, 273.0], ["M9", 267.6, 277.0], ["M9", 267.6, 281.0], ["M9", 332.4, 269.0], ["M9", 332.4, 273.0], ["M9", 332.4, 277.0], ["M9", 332.4, 281.0], ["M9", 321.6, 269.0], ["M9", 321.6, 273.0], ["M9", 321.6, 277.0], ["M9", 321.6, 281.0], ["M9", 375.6, 269.0], ["M9", 375.6, 273.0], ["M9", 375.6, 277.0], ["M9", 375.6, 281.0], ["M9", 429.6, 269.0], ["M9", 429.6, 273.0], ["M9", 429.6, 277.0], ["M9", 429.6, 281.0], ["M9", 418.8, 269.0], ["M9", 418.8, 273.0], ["M9", 418.8, 277.0], ["M9", 418.8, 281.0], ["M9", 472.8, 269.0], ["M9", 472.8, 273.0], ["M9", 472.8, 277.0], ["M9", 472.8, 281.0], ["M9", 526.8, 269.0], ["M9", 526.8, 273.0], ["M9", 526.8, 277.0], ["M9", 526.8, 281.0], ["M9", 580.8, 269.0], ["M9", 580.8, 273.0], ["M9", 580.8, 277.0], ["M9", 580.8, 281.0], ["M9", 570.0, 269.0], ["M9", 570.0, 273.0], ["M9", 570.0, 277.0], ["M9", 570.0, 281.0]]
sources.VSS = [["M9", 48.6, 44.0], ["M9", 48.6, 48.0], ["M9", 48.6, 52.0], ["M9", 48.6, 56.0], ["M9", 102.6, 44.0], ["M9", 102.6, 48.0], ["M9", 102.6, 52.0], ["M9", 102.6, 56.0], ["M9", 156.6, 44.0], ["M9", 156.6, 48.0], ["M9", 156.6, 52.0], ["M9", 156.6, 56.0], ["M9", 145.8, 44.0], ["M9", 145.8, 48.0], ["M9", 145.8, 52.0], ["M9", 145.8, 56.0], ["M9", 199.8, 44.0], ["M9", 199.8, 48.0], ["M9", 199.8, 52.0], ["M9", 199.8, 56.0], ["M9", 253.8, 44.0], ["M9", 253.8, 48.0], ["M9", 253.8, 52.0], ["M9", 253.8, 56.0], ["M9", 243.0, 44.0], ["M9", 243.0, 48.0], ["M9", 243.0, 52.0], ["M9", 243.0, 56.0], ["M9", 307.8, 44.0], ["M9", 307.8, 48.0], ["M9", 307.8, 52.0], ["M9", 307.8, 56.0], ["M9", 297.0, 44.0], ["M9", 297.0, 48.0], ["M9", 297.0, 52.0], ["M9", 297.0, 56.0], ["M9", 351.0, 44.0], ["M9", 351.0, 48.0], ["M9", 351.0, 52.0], ["M9", 351.0, 56.0], ["M9", 405.0, 44.0], ["M9", 405.0, 48.0], ["M9", 405.0, 52.0], ["M9", 405.0, 56.0], ["M9", 394.2, 44.0], ["M9", 394.2, 48.0], ["M9", 394.2, 52.0], ["M9", 394.2, 56.0], ["M9", 448.2, 44.0], ["M9", 448.2, 48.0], ["M9", 448.2, 52.0], ["M9", 448.2, 56.0], ["M9", 502.2, 44.0], ["M9", 502.2, 48.0], ["M9", 502.2, 52.0], ["M9", 502.2, 56.0], ["M9", 556.2, 44.0], ["M9", 556.2, 48.0], ["M9", 556.2, 52.0], ["M9", 556.2, 56.0], ["M9", 545.4, 44.0], ["M9", 545.4, 48.0], ["M9", 545.4, 52.0], ["M9", 545.4, 56.0], ["M9", 48.6, 94.0], ["M9", 48.6, 98.0], ["M9", 48.6, 102.0], ["M9", 48.6, 106.0], ["M9", 102.6, 94.0], ["M9", 102.6, 98.0], ["M9", 102.6, 102.0], ["M9", 102.6, 106.0], ["M9", 156.6, 94.0], ["M9", 156.6, 98.0], ["M9", 156.6, 102.0], ["M9", 156.6, 106.0], ["M9", 145.8, 94.0], ["M9", 145.8, 98.0], ["M9", 145.8, 102.0], ["M9", 145.8, 106.0], ["M9", 199.8, 94.0], ["M9", 199.8, 98.0], ["M9", 199.8, 102.0], ["M9", 199.8, 106.0], ["M9", 253.8, 94.0], ["M9", 253.8, 98.0], ["M9", 253.8, 102.0], ["M9", 253.8, 106.0], ["M9", 243.0, 94.0], ["M9", 243.0, 98.0], ["M9", 243.0, 102.0], ["M9", 243.0, 106.0], ["M9", 307.8, 94.0], ["M9", 307.8, 98.0], ["M9", 307.8, 102.0], ["M9", 307.8, 106.0], ["M9", 297.0, 94.0], ["M9", 297.0, 98.0], ["M9", 297.0, 102.0], ["M9", 297.0, 106.0], ["M9", 351.0, 94.0], ["M9", 351.0, 98.0], ["M9", 351.0, 102.0], ["M9", 351.0, 106.0], ["M9", 405.0, 94.0], ["M9", 405.0, 98.0], ["M9", 405.0, 102.0], ["M9", 405.0, 106.0], ["M9", 394.2, 94.0], ["M9", 394.2, 98.0], ["M9", 394.2, 102.0], ["M9", 394.2, 106.0], ["M9", 448.2, 94.0], ["M9", 448.2, 98.0], ["M9", 448.2, 102.0], ["M9", 448.2, 106.0], ["M9", 502.2, 94.0], ["M9", 502.2, 98.0], ["M9", 502.2, 102.0], ["M9", 502.2, 106.0], ["M9", 556.2, 94.0], ["M9", 556.2, 98.0], ["M9", 556.2, 102.0], ["M9", 556.2, 106.0], ["M9", 545.4, 94.0], ["M9", 545.4, 98.0], ["M9", 545.4, 102.0], ["M9", 545.4, 106.0], ["M9", 48.6, 144.0], ["M9", 48.6, 148.0], ["M9", 48.6, 152.0], ["M9", 48.6, 156.0], ["M9", 102.6, 144.0], ["M9", 102.6, 148.0], ["M9", 102.6, 152.0], ["M9", 102.6, 156.0], ["M9", 156.6, 144.0], ["M9", 156.6, 148.0], ["M9", 156.6, 152.0], ["M9", 156.6, 156.0], ["M9", 145.8, 144.0], ["M9", 145.8, 148.0], ["M9", 145.8, 152.0], ["M9", 145.8, 156.0], ["M9", 199.8, 144.0], ["M9", 199.8, 148.0], ["M9", 199.8, 152.0], ["M9", 199.8, 156.0], ["M9", 253.8, 144.0], ["M9", 253.8, 148.0], ["M9", 253.8, 152.0], ["M9", 253.8, 156.0], ["M9", 243.0, 144.0], ["M9", 243.0, 148.0], ["M9", 243.0, 152.0], ["M9", 243.0, 156.0], ["M9", 307.8, 144.0], ["M9", 307.8, 148.0], ["M9", 307.8, 152.0], ["M9", 307.8, 156.0], ["M9", 297.0, 144.0], ["M9", 297.0, 148.0], ["M9", 297.0, 152.0], ["M9", 297.0, 156.0], ["M9", 351.0, 144.0], ["M9", 351.0, 148.0], ["M9", 351.0, 152.0], ["M9", 351.0, 156.0], ["M9", 405.0, 144.0], ["M9", 405.0, 148.0], ["M9", 405.0, 152.0], ["M9", 405.0, 156.0], ["M9", 394.2, 144.0], ["M9", 394.2, 148.0], ["M9", 394.2, 152.0], ["M9", 394.2, 156.0], ["M9", 448.2, 144.0], ["M9", 448.2, 148.0], ["M9", 448.2, 152.0], ["M9", 448.2, 156.0], ["M9", 502.2, 144.0], ["M9", 502.2, 148.0], ["M9", 502.2, 152.0], ["M9", 502.2, 156.0], ["M9", 556.2, 144.0], ["M9", 556.2, 148.0], ["M9", 556.2, 152.0], ["M9", 556.2, 156.0], ["M9", 545.4, 144.0], ["M9", 545.4, 148.0], ["M9", 545.4, 152.0], ["M9", 545.4, 156.0], ["M9", 48.6, 194.0], ["M9", 48.6, 198.0], ["M9", 48.6, 202.0], ["M9", 48.6, 206.0], ["M9", 102.6, 194.0], ["M9", 102.6, 198.0], ["M9", 102.6, 202.0], ["M9", 102.6, 206.0], ["M9", 156.6, 194.0], ["M9", 156.6, 198.0], ["M9", 156.6, 202.0], ["M9", 156.6, 206.0], ["M9", 145.8, 194.0], ["M9", 145.8, 198.0], ["M9", 145.8, 202.0], ["M9", 145.8, 206.0], ["M9", 199.8, 194.0], ["M9", 199.8, 198.0], ["M9", 199.8, 202.0], ["M9", 199.8, 206.0], ["M9", 253.8, 194.0], ["M9", 253.8, 198.0], ["M9", 253.8, 202.0], ["M9", 253.8, 206.0], ["M9", 243.0, 194.0], ["M9", 243.0, 198.0], ["M9", 243.0, 202.0], ["M9", 243.0, 206.0], ["M9", 307.8, 194.0], ["M9", 307.8, 198.0], ["M9", 307.8, 202.0], ["M9", 307.8, 206.0], ["M9", 297.0, 194.0], ["M9", 297.0, 198.0], ["M9", 297.0, 202.0], ["M9", 297.0, 206.0], ["M9", 351.0, 194.0], ["M9", 351.0, 198.0], ["M9", 351.0, 202.0], ["M9", 351.0, 206.0], ["M9", 405.0, 194.0], ["M9", 405.0, 198.0], ["M9", 405.0, 202.0], ["M9", 405.0, 206.0], ["M9", 394.2, 194.0], ["M9", 394.2, 198.0], ["M9", 394.2, 202.0], ["M9", 394.2, 206.0], ["M9", 448.2, 194.0], ["M9", 448.2, 198.0], ["M9", 448.2, 202.0], ["M9", 448.2, 206.0], ["M9", 502.2, 194.0], ["M9", 502.2, 198.0], ["M9", 502.2, 202.0], ["M9", 502.2, 206.0], ["M9", 556.2, 194.0], ["M9", 556.2, 198.0], ["M9", 556.2, 202.0], ["M9", 556.2, 206.0], ["M9", 545.4, 194.0], ["M9", 545.4, 198.0], ["M9", 545.4, 202.0], ["M9", 545.4, 206.0], ["M9", 48.6, 244.0], ["M9", 48.6, 248.0], ["M9", 48.6, 252.0], ["M9", 48.6, 256.0], ["M9", 102.6, 244.0], ["M9", 102.6, 248.0], ["M9", 102.6, 252.0], ["M9", 102.6, 256.0], ["M9", 156.6, 244.0], ["M9", 156.6, 248.0], ["M9", 156.6, 252.0], ["M9", 156.6, 256.0], ["M9", 145.8, 244.0], ["M9", 145.8, 248.0], ["M9", 145.8, 252.0], ["M9", 145.8, 256.0], ["M9", 199.8, 244.0], ["M9", 199.8, 248.0], ["M9", 199.8, 252.0], ["M9", 199.8, 256.0], ["M9", 253.8, 244.0], ["M9", 253.8, 248.0], ["M9", 253.8, 252.0], ["M9", 253.8, 256.0], ["M9", 243.0, 244.0], ["M9", 243.0, 248.0], ["M9", 243.0, 252.0], ["M9", 243.0, 256.0], ["M9", 307.8, 244.0], ["M9", 307.8, 248.0], ["M9", 307.8, 252.0], ["M9", 307.8, 256.0], ["M9", 297.0, 244.0], ["M9", 297.0, 248.0], ["M9", 297.0, 252.0], ["M9", 297.0, 256.0], ["M9", 351.0, 244.0], ["M9", 351.0, 248.0], ["M9", 351.0, 252.0], ["M9", 351.0, 256.0], ["M9", 405.0, 244.0], ["M9", 405.0, 248.0], ["M9", 405.0, 252.0], ["M9", 405.0, 256.0], ["M9", 394.2, 244.0], ["M9", 394.2, 248.0], ["M9", 394.2, 252.0], ["M9", 394.2, 256.0], ["M9", 448.2, 244.0], ["M9", 448.2, 248.0], ["M9", 448.2, 252.0], ["M9", 448.2, 256.0], ["M9", 502.2, 244.0], ["M9", 502.2, 248.0], ["M9", 502.2, 252.0], ["M9", 502.2, 256.0], ["M9", 556.2, 244.0], ["M9", 556.2, 248.0], ["M9", 556.2, 252.0], ["M9", 556.2, 256.0], ["M9", 545.4, 244.0], ["M9", 545.4, 248.0], ["M9", 545.4, 252.0], ["M9", 545.4, 256.0]]
