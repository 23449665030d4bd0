# Bump feed points of ulc_top, written by scripts/gen_bump_sources.py
# from the top's layout: 16 um bumps on a 50 um grid for each rail,
# fed at points 4 um apart along each M9 stripe of the rail under a bump.
# Do not edit; run the script again when the die or the grid changes.

[power]
sources.VDD = [["M9", 29.6, 19.0], ["M9", 29.6, 23.0], ["M9", 29.6, 27.0], ["M9", 29.6, 31.0], ["M9", 72.8, 19.0], ["M9", 72.8, 23.0], ["M9", 72.8, 27.0], ["M9", 72.8, 31.0], ["M9", 116.0, 19.0], ["M9", 116.0, 23.0], ["M9", 116.0, 27.0], ["M9", 116.0, 31.0], ["M9", 180.8, 19.0], ["M9", 180.8, 23.0], ["M9", 180.8, 27.0], ["M9", 180.8, 31.0], ["M9", 224.0, 19.0], ["M9", 224.0, 23.0], ["M9", 224.0, 27.0], ["M9", 224.0, 31.0], ["M9", 267.2, 19.0], ["M9", 267.2, 23.0], ["M9", 267.2, 27.0], ["M9", 267.2, 31.0], ["M9", 332.0, 19.0], ["M9", 332.0, 23.0], ["M9", 332.0, 27.0], ["M9", 332.0, 31.0], ["M9", 375.2, 19.0], ["M9", 375.2, 23.0], ["M9", 375.2, 27.0], ["M9", 375.2, 31.0], ["M9", 418.4, 19.0], ["M9", 418.4, 23.0], ["M9", 418.4, 27.0], ["M9", 418.4, 31.0], ["M9", 483.2, 19.0], ["M9", 483.2, 23.0], ["M9", 483.2, 27.0], ["M9", 483.2, 31.0], ["M9", 526.4, 19.0], ["M9", 526.4, 23.0], ["M9", 526.4, 27.0], ["M9", 526.4, 31.0], ["M9", 569.6, 19.0], ["M9", 569.6, 23.0], ["M9", 569.6, 27.0], ["M9", 569.6, 31.0], ["M9", 29.6, 69.0], ["M9", 29.6, 73.0], ["M9", 29.6, 77.0], ["M9", 29.6, 81.0], ["M9", 72.8, 69.0], ["M9", 72.8, 73.0], ["M9", 72.8, 77.0], ["M9", 72.8, 81.0], ["M9", 116.0, 69.0], ["M9", 116.0, 73.0], ["M9", 116.0, 77.0], ["M9", 116.0, 81.0], ["M9", 180.8, 69.0], ["M9", 180.8, 73.0], ["M9", 180.8, 77.0], ["M9", 180.8, 81.0], ["M9", 224.0, 69.0], ["M9", 224.0, 73.0], ["M9", 224.0, 77.0], ["M9", 224.0, 81.0], ["M9", 267.2, 69.0], ["M9", 267.2, 73.0], ["M9", 267.2, 77.0], ["M9", 267.2, 81.0], ["M9", 332.0, 69.0], ["M9", 332.0, 73.0], ["M9", 332.0, 77.0], ["M9", 332.0, 81.0], ["M9", 375.2, 69.0], ["M9", 375.2, 73.0], ["M9", 375.2, 77.0], ["M9", 375.2, 81.0], ["M9", 418.4, 69.0], ["M9", 418.4, 73.0], ["M9", 418.4, 77.0], ["M9", 418.4, 81.0], ["M9", 483.2, 69.0], ["M9", 483.2, 73.0], ["M9", 483.2, 77.0], ["M9", 483.2, 81.0], ["M9", 526.4, 69.0], ["M9", 526.4, 73.0], ["M9", 526.4, 77.0], ["M9", 526.4, 81.0], ["M9", 569.6, 69.0], ["M9", 569.6, 73.0], ["M9", 569.6, 77.0], ["M9", 569.6, 81.0], ["M9", 29.6, 119.0], ["M9", 29.6, 123.0], ["M9", 29.6, 127.0], ["M9", 29.6, 131.0], ["M9", 72.8, 119.0], ["M9", 72.8, 123.0], ["M9", 72.8, 127.0], ["M9", 72.8, 131.0], ["M9", 116.0, 119.0], ["M9", 116.0, 123.0], ["M9", 116.0, 127.0], ["M9", 116.0, 131.0], ["M9", 180.8, 119.0], ["M9", 180.8, 123.0], ["M9", 180.8, 127.0], ["M9", 180.8, 131.0], ["M9", 224.0, 119.0], ["M9", 224.0, 123.0], ["M9", 224.0, 127.0], ["M9", 224.0, 131.0], ["M9", 267.2, 119.0], ["M9", 267.2, 123.0], ["M9", 267.2, 127.0], ["M9", 267.2, 131.0], ["M9", 332.0, 119.0], ["M9", 332.0, 123.0], ["M9", 332.0, 127.0], ["M9", 332.0, 131.0], ["M9", 375.2, 119.0], ["M9", 375.2, 123.0], ["M9", 375.2, 127.0], ["M9", 375.2, 131.0], ["M9", 418.4, 119.0], ["M9", 418.4, 123.0], ["M9", 418.4, 127.0], ["M9", 418.4, 131.0], ["M9", 483.2, 119.0], ["M9", 483.2, 123.0], ["M9", 483.2, 127.0], ["M9", 483.2, 131.0], ["M9", 526.4, 119.0], ["M9", 526.4, 123.0], ["M9", 526.4, 127.0], ["M9", 526.4, 131.0], ["M9", 569.6, 119.0], ["M9", 569.6, 123.0], ["M9", 569.6, 127.0], ["M9", 569.6, 131.0], ["M9", 29.6, 169.0], ["M9", 29.6, 173.0], ["M9", 29.6, 177.0], ["M9", 29.6, 181.0], ["M9", 72.8, 169.0], ["M9", 72.8, 173.0], ["M9", 72.8, 177.0], ["M9", 72.8, 181.0], ["M9", 116.0, 169.0], ["M9", 116.0, 173.0], ["M9", 116.0, 177.0], ["M9", 116.0, 181.0], ["M9", 180.8, 169.0], ["M9", 180.8, 173.0], ["M9", 180.8, 177.0], ["M9", 180.8, 181.0], ["M9", 224.0, 169.0], ["M9", 224.0, 173.0], ["M9", 224.0, 177.0], ["M9", 224.0, 181.0], ["M9", 267.2, 169.0], ["M9", 267.2, 173.0], ["M9", 267.2, 177.0], ["M9", 267.2, 181.0], ["M9", 332.0, 169.0], ["M9", 332.0, 173.0], ["M9", 332.0, 177.0], ["M9", 332.0, 181.0], ["M9", 375.2, 169.0], ["M9", 375.2, 173.0], ["M9", 375.2, 177.0], ["M9", 375.2, 181.0], ["M9", 418.4, 169.0], ["M9", 418.4, 173.0], ["M9", 418.4, 177.0], ["M9", 418.4, 181.0], ["M9", 483.2, 169.0], ["M9", 483.2, 173.0], ["M9", 483.2, 177.0], ["M9", 483.2, 181.0], ["M9", 526.4, 169.0], ["M9", 526.4, 173.0], ["M9", 526.4, 177.0], ["M9", 526.4, 181.0], ["M9", 569.6, 169.0], ["M9", 569.6, 173.0], ["M9", 569.6, 177.0], ["M9", 569.6, 181.0], ["M9", 29.6, 219.0], ["M9", 29.6, 223.0], ["M9", 29.6, 227.0], ["M9", 29.6, 231.0], ["M9", 72.8, 219.0], ["M9", 72.8, 223.0], ["M9", 72.8, 227.0], ["M9", 72.8, 231.0], ["M9", 116.0, 219.0], ["M9", 116.0, 223.0], ["M9", 116.0, 227.0], ["M9", 116.0, 231.0], ["M9", 180.8, 219.0], ["M9", 180.8, 223.0], ["M9", 180.8, 227.0], ["M9", 180.8, 231.0], ["M9", 224.0, 219.0], ["M9", 224.0, 223.0], ["M9", 224.0, 227.0], ["M9", 224.0, 231.0], ["M9", 277.64, 219.0], ["M9", 277.64, 223.0], ["M9", 277.64, 227.0], ["M9", 277.64, 231.0], ["M9", 270.44, 219.0], ["M9", 270.44, 223.0], ["M9", 270.44, 227.0], ["M9", 270.44, 231.0], ["M9", 332.0, 219.0], ["M9", 332.0, 223.0], ["M9", 332.0, 227.0], ["M9", 332.0, 231.0], ["M9", 375.2, 219.0], ["M9", 375.2, 223.0], ["M9", 375.2, 227.0], ["M9", 375.2, 231.0], ["M9", 418.4, 219.0], ["M9", 418.4, 223.0], ["M9", 418.4, 227.0], ["M9", 418.4, 231.0], ["M9", 483.2, 219.0], ["M9", 483.2, 223.0], ["M9", 483.2, 227.0], ["M9", 483.2, 231.0], ["M9", 526.4, 219.0], ["M9", 526.4, 223.0], ["M9", 526.4, 227.0], ["M9", 526.4, 231.0], ["M9", 569.6, 219.0], ["M9", 569.6, 223.0], ["M9", 569.6, 227.0], ["M9", 569.6, 231.0], ["M9", 29.6, 269.0], ["M9", 29.6, 273.0], ["M9", 29.6, 277.0], ["M9", 29.6, 281.0], ["M9", 72.8, 269.0], ["M9", 72.8, 273.0], ["M9", 72.8, 277.0], ["M9", 72.8, 281.0], ["M9", 116.0, 269.0], ["M9", 116.0, 273.0], ["M9", 116.0, 277.0], ["M9", 116.0, 281.0], ["M9", 180.8, 269.0], ["M9", 180.8, 273.0], ["M9", 180.8, 277.0], ["M9", 180.8, 281.0], ["M9", 224.0, 269.0], ["M9", 224.0, 273.0], ["M9", 224.0, 277.0], ["M9", 224.0, 281.0], ["M9", 277.64, 269.0], ["M9", 277.64, 273.0], ["M9", 277.64, 277.0], ["M9", 270.44, 269.0], ["M9", 270.44, 273.0], ["M9", 270.44, 277.0], ["M9", 332.0, 269.0], ["M9", 332.0, 273.0], ["M9", 332.0, 277.0], ["M9", 332.0, 281.0], ["M9", 375.2, 269.0], ["M9", 375.2, 273.0], ["M9", 375.2, 277.0], ["M9", 375.2, 281.0], ["M9", 418.4, 269.0], ["M9", 418.4, 273.0], ["M9", 418.4, 277.0], ["M9", 418.4, 281.0], ["M9", 483.2, 269.0], ["M9", 483.2, 273.0], ["M9", 483.2, 277.0], ["M9", 483.2, 281.0], ["M9", 526.4, 269.0], ["M9", 526.4, 273.0], ["M9", 526.4, 277.0], ["M9", 526.4, 281.0], ["M9", 569.6, 269.0], ["M9", 569.6, 273.0], ["M9", 569.6, 277.0], ["M9", 569.6, 281.0]]
sources.VSS = [["M9", 48.6, 44.0], ["M9", 48.6, 48.0], ["M9", 48.6, 52.0], ["M9", 48.6, 56.0], ["M9", 91.8, 44.0], ["M9", 91.8, 48.0], ["M9", 91.8, 52.0], ["M9", 91.8, 56.0], ["M9", 156.6, 44.0], ["M9", 156.6, 48.0], ["M9", 156.6, 52.0], ["M9", 156.6, 56.0], ["M9", 199.8, 44.0], ["M9", 199.8, 48.0], ["M9", 199.8, 52.0], ["M9", 199.8, 56.0], ["M9", 243.0, 44.0], ["M9", 243.0, 48.0], ["M9", 243.0, 52.0], ["M9", 243.0, 56.0], ["M9", 307.8, 44.0], ["M9", 307.8, 48.0], ["M9", 307.8, 52.0], ["M9", 307.8, 56.0], ["M9", 351.0, 44.0], ["M9", 351.0, 48.0], ["M9", 351.0, 52.0], ["M9", 351.0, 56.0], ["M9", 394.2, 44.0], ["M9", 394.2, 48.0], ["M9", 394.2, 52.0], ["M9", 394.2, 56.0], ["M9", 459.0, 44.0], ["M9", 459.0, 48.0], ["M9", 459.0, 52.0], ["M9", 459.0, 56.0], ["M9", 502.2, 44.0], ["M9", 502.2, 48.0], ["M9", 502.2, 52.0], ["M9", 502.2, 56.0], ["M9", 545.4, 44.0], ["M9", 545.4, 48.0], ["M9", 545.4, 52.0], ["M9", 545.4, 56.0], ["M9", 48.6, 94.0], ["M9", 48.6, 98.0], ["M9", 48.6, 102.0], ["M9", 48.6, 106.0], ["M9", 91.8, 94.0], ["M9", 91.8, 98.0], ["M9", 91.8, 102.0], ["M9", 91.8, 106.0], ["M9", 156.6, 94.0], ["M9", 156.6, 98.0], ["M9", 156.6, 102.0], ["M9", 156.6, 106.0], ["M9", 199.8, 94.0], ["M9", 199.8, 98.0], ["M9", 199.8, 102.0], ["M9", 199.8, 106.0], ["M9", 243.0, 94.0], ["M9", 243.0, 98.0], ["M9", 243.0, 102.0], ["M9", 243.0, 106.0], ["M9", 307.8, 94.0], ["M9", 307.8, 98.0], ["M9", 307.8, 102.0], ["M9", 307.8, 106.0], ["M9", 351.0, 94.0], ["M9", 351.0, 98.0], ["M9", 351.0, 102.0], ["M9", 351.0, 106.0], ["M9", 394.2, 94.0], ["M9", 394.2, 98.0], ["M9", 394.2, 102.0], ["M9", 394.2, 106.0], ["M9", 459.0, 94.0], ["M9", 459.0, 98.0], ["M9", 459.0, 102.0], ["M9", 459.0, 106.0], ["M9", 502.2, 94.0], ["M9", 502.2, 98.0], ["M9", 502.2, 102.0], ["M9", 502.2, 106.0], ["M9", 545.4, 94.0], ["M9", 545.4, 98.0], ["M9", 545.4, 102.0], ["M9", 545.4, 106.0], ["M9", 48.6, 144.0], ["M9", 48.6, 148.0], ["M9", 48.6, 152.0], ["M9", 48.6, 156.0], ["M9", 91.8, 144.0], ["M9", 91.8, 148.0], ["M9", 91.8, 152.0], ["M9", 91.8, 156.0], ["M9", 156.6, 144.0], ["M9", 156.6, 148.0], ["M9", 156.6, 152.0], ["M9", 156.6, 156.0], ["M9", 199.8, 144.0], ["M9", 199.8, 148.0], ["M9", 199.8, 152.0], ["M9", 199.8, 156.0], ["M9", 243.0, 144.0], ["M9", 243.0, 148.0], ["M9", 243.0, 152.0], ["M9", 243.0, 156.0], ["M9", 307.8, 144.0], ["M9", 307.8, 148.0], ["M9", 307.8, 152.0], ["M9", 307.8, 156.0], ["M9", 351.0, 144.0], ["M9", 351.0, 148.0], ["M9", 351.0, 152.0], ["M9", 351.0, 156.0], ["M9", 394.2, 144.0], ["M9", 394.2, 148.0], ["M9", 394.2, 152.0], ["M9", 394.2, 156.0], ["M9", 459.0, 144.0], ["M9", 459.0, 148.0], ["M9", 459.0, 152.0], ["M9", 459.0, 156.0], ["M9", 502.2, 144.0], ["M9", 502.2, 148.0], ["M9", 502.2, 152.0], ["M9", 502.2, 156.0], ["M9", 545.4, 144.0], ["M9", 545.4, 148.0], ["M9", 545.4, 152.0], ["M9", 545.4, 156.0], ["M9", 48.6, 194.0], ["M9", 48.6, 198.0], ["M9", 48.6, 202.0], ["M9", 48.6, 206.0], ["M9", 91.8, 194.0], ["M9", 91.8, 198.0], ["M9", 91.8, 202.0], ["M9", 91.8, 206.0], ["M9", 156.6, 194.0], ["M9", 156.6, 198.0], ["M9", 156.6, 202.0], ["M9", 156.6, 206.0], ["M9", 199.8, 194.0], ["M9", 199.8, 198.0], ["M9", 199.8, 202.0], ["M9", 199.8, 206.0], ["M9", 243.0, 194.0], ["M9", 243.0, 198.0], ["M9", 243.0, 202.0], ["M9", 243.0, 206.0], ["M9", 306.72, 198.0], ["M9", 306.72, 202.0], ["M9", 306.72, 206.0], ["M9", 301.68, 198.0], ["M9", 301.68, 202.0], ["M9", 301.68, 206.0], ["M9", 294.48, 198.0], ["M9", 294.48, 202.0], ["M9", 294.48, 206.0], ["M9", 307.8, 194.0], ["M9", 351.0, 194.0], ["M9", 351.0, 198.0], ["M9", 351.0, 202.0], ["M9", 351.0, 206.0], ["M9", 394.2, 194.0], ["M9", 394.2, 198.0], ["M9", 394.2, 202.0], ["M9", 394.2, 206.0], ["M9", 459.0, 194.0], ["M9", 459.0, 198.0], ["M9", 459.0, 202.0], ["M9", 459.0, 206.0], ["M9", 502.2, 194.0], ["M9", 502.2, 198.0], ["M9", 502.2, 202.0], ["M9", 502.2, 206.0], ["M9", 545.4, 194.0], ["M9", 545.4, 198.0], ["M9", 545.4, 202.0], ["M9", 545.4, 206.0], ["M9", 48.6, 244.0], ["M9", 48.6, 248.0], ["M9", 48.6, 252.0], ["M9", 48.6, 256.0], ["M9", 91.8, 244.0], ["M9", 91.8, 248.0], ["M9", 91.8, 252.0], ["M9", 91.8, 256.0], ["M9", 156.6, 244.0], ["M9", 156.6, 248.0], ["M9", 156.6, 252.0], ["M9", 156.6, 256.0], ["M9", 199.8, 244.0], ["M9", 199.8, 248.0], ["M9", 199.8, 252.0], ["M9", 199.8, 256.0], ["M9", 243.0, 244.0], ["M9", 243.0, 248.0], ["M9", 243.0, 252.0], ["M9", 243.0, 256.0], ["M9", 306.72, 244.0], ["M9", 306.72, 248.0], ["M9", 306.72, 252.0], ["M9", 306.72, 256.0], ["M9", 301.68, 244.0], ["M9", 301.68, 248.0], ["M9", 301.68, 252.0], ["M9", 301.68, 256.0], ["M9", 294.48, 244.0], ["M9", 294.48, 248.0], ["M9", 294.48, 252.0], ["M9", 294.48, 256.0], ["M9", 351.0, 244.0], ["M9", 351.0, 248.0], ["M9", 351.0, 252.0], ["M9", 351.0, 256.0], ["M9", 394.2, 244.0], ["M9", 394.2, 248.0], ["M9", 394.2, 252.0], ["M9", 394.2, 256.0], ["M9", 459.0, 244.0], ["M9", 459.0, 248.0], ["M9", 459.0, 252.0], ["M9", 459.0, 256.0], ["M9", 502.2, 244.0], ["M9", 502.2, 248.0], ["M9", 502.2, 252.0], ["M9", 502.2, 256.0], ["M9", 545.4, 244.0], ["M9", 545.4, 248.0], ["M9", 545.4, 252.0], ["M9", 545.4, 256.0]]
