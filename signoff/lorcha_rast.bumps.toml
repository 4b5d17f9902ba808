# bumps of 50 um pitch with 16 um pads, from build/lorcha_rast/3_place.def (scripts/bump_sources.py)
[power]
sources.VDD = [
  ["M9", 25.0, 17.0],
  ["M9", 25.0, 19.0],
  ["M9", 25.0, 21.0],
  ["M9", 25.0, 23.0],
  ["M9", 25.0, 25.0],
  ["M9", 25.0, 27.0],
  ["M9", 25.0, 29.0],
  ["M9", 25.0, 31.0],
  ["M9", 25.0, 33.0],
  ["M9", 25.0, 67.0],
  ["M9", 25.0, 69.0],
  ["M9", 25.0, 71.0],
  ["M9", 25.0, 73.0],
  ["M9", 25.0, 75.0],
  ["M9", 25.0, 77.0],
  ["M9", 25.0, 79.0],
  ["M9", 25.0, 81.0],
  ["M9", 25.0, 83.0],
  ["M9", 25.0, 117.0],
  ["M9", 25.0, 119.0],
  ["M9", 25.0, 121.0],
  ["M9", 25.0, 123.0],
  ["M9", 25.0, 125.0],
  ["M9", 25.0, 127.0],
  ["M9", 25.0, 129.0],
  ["M9", 25.0, 131.0],
  ["M9", 25.0, 133.0],
  ["M9", 25.0, 167.0],
  ["M9", 25.0, 169.0],
  ["M9", 25.0, 171.0],
  ["M9", 25.0, 173.0],
  ["M9", 25.0, 175.0],
  ["M9", 25.0, 177.0],
  ["M9", 25.0, 179.0],
  ["M9", 25.0, 181.0],
  ["M9", 25.0, 183.0],
  ["M9", 25.0, 217.0],
  ["M9", 25.0, 219.0],
  ["M9", 25.0, 221.0],
  ["M9", 25.0, 223.0],
  ["M9", 25.0, 225.0],
  ["M9", 25.0, 227.0],
  ["M9", 25.0, 229.0],
  ["M9", 25.0, 231.0],
  ["M9", 25.0, 233.0],
  ["M9", 75.0, 17.0],
  ["M9", 75.0, 19.0],
  ["M9", 75.0, 21.0],
  ["M9", 75.0, 23.0],
  ["M9", 75.0, 25.0],
  ["M9", 75.0, 27.0],
  ["M9", 75.0, 29.0],
  ["M9", 75.0, 31.0],
  ["M9", 75.0, 33.0],
  ["M9", 75.0, 67.0],
  ["M9", 75.0, 69.0],
  ["M9", 75.0, 71.0],
  ["M9", 75.0, 73.0],
  ["M9", 75.0, 75.0],
  ["M9", 75.0, 77.0],
  ["M9", 75.0, 79.0],
  ["M9", 75.0, 81.0],
  ["M9", 75.0, 83.0],
  ["M9", 75.0, 117.0],
  ["M9", 75.0, 119.0],
  ["M9", 75.0, 121.0],
  ["M9", 75.0, 123.0],
  ["M9", 75.0, 125.0],
  ["M9", 75.0, 127.0],
  ["M9", 75.0, 129.0],
  ["M9", 75.0, 131.0],
  ["M9", 75.0, 133.0],
  ["M9", 75.0, 167.0],
  ["M9", 75.0, 169.0],
  ["M9", 75.0, 171.0],
  ["M9", 75.0, 173.0],
  ["M9", 75.0, 175.0],
  ["M9", 75.0, 177.0],
  ["M9", 75.0, 179.0],
  ["M9", 75.0, 181.0],
  ["M9", 75.0, 183.0],
  ["M9", 75.0, 217.0],
  ["M9", 75.0, 219.0],
  ["M9", 75.0, 221.0],
  ["M9", 75.0, 223.0],
  ["M9", 75.0, 225.0],
  ["M9", 75.0, 227.0],
  ["M9", 75.0, 229.0],
  ["M9", 75.0, 231.0],
  ["M9", 75.0, 233.0],
  ["M9", 125.0, 17.0],
  ["M9", 125.0, 19.0],
  ["M9", 125.0, 21.0],
  ["M9", 125.0, 23.0],
  ["M9", 125.0, 25.0],
  ["M9", 125.0, 27.0],
  ["M9", 125.0, 29.0],
  ["M9", 125.0, 31.0],
  ["M9", 125.0, 33.0],
  ["M9", 125.0, 67.0],
  ["M9", 125.0, 69.0],
  ["M9", 125.0, 71.0],
  ["M9", 125.0, 73.0],
  ["M9", 125.0, 75.0],
  ["M9", 125.0, 77.0],
  ["M9", 125.0, 79.0],
  ["M9", 125.0, 81.0],
  ["M9", 125.0, 83.0],
  ["M9", 125.0, 117.0],
  ["M9", 125.0, 119.0],
  ["M9", 125.0, 121.0],
  ["M9", 125.0, 123.0],
  ["M9", 125.0, 125.0],
  ["M9", 125.0, 127.0],
  ["M9", 125.0, 129.0],
  ["M9", 125.0, 131.0],
  ["M9", 125.0, 133.0],
  ["M9", 125.0, 167.0],
  ["M9", 125.0, 169.0],
  ["M9", 125.0, 171.0],
  ["M9", 125.0, 173.0],
  ["M9", 125.0, 175.0],
  ["M9", 125.0, 177.0],
  ["M9", 125.0, 179.0],
  ["M9", 125.0, 181.0],
  ["M9", 125.0, 183.0],
  ["M9", 125.0, 217.0],
  ["M9", 125.0, 219.0],
  ["M9", 125.0, 221.0],
  ["M9", 125.0, 223.0],
  ["M9", 125.0, 225.0],
  ["M9", 125.0, 227.0],
  ["M9", 125.0, 229.0],
  ["M9", 125.0, 231.0],
  ["M9", 125.0, 233.0],
  ["M9", 175.0, 17.0],
  ["M9", 175.0, 19.0],
  ["M9", 175.0, 21.0],
  ["M9", 175.0, 23.0],
  ["M9", 175.0, 25.0],
  ["M9", 175.0, 27.0],
  ["M9", 175.0, 29.0],
  ["M9", 175.0, 31.0],
  ["M9", 175.0, 33.0],
  ["M9", 175.0, 67.0],
  ["M9", 175.0, 69.0],
  ["M9", 175.0, 71.0],
  ["M9", 175.0, 73.0],
  ["M9", 175.0, 75.0],
  ["M9", 175.0, 77.0],
  ["M9", 175.0, 79.0],
  ["M9", 175.0, 81.0],
  ["M9", 175.0, 83.0],
  ["M9", 175.0, 117.0],
  ["M9", 175.0, 119.0],
  ["M9", 175.0, 121.0],
  ["M9", 175.0, 123.0],
  ["M9", 175.0, 125.0],
  ["M9", 175.0, 127.0],
  ["M9", 175.0, 129.0],
  ["M9", 175.0, 131.0],
  ["M9", 175.0, 133.0],
  ["M9", 175.0, 167.0],
  ["M9", 175.0, 169.0],
  ["M9", 175.0, 171.0],
  ["M9", 175.0, 173.0],
  ["M9", 175.0, 175.0],
  ["M9", 175.0, 177.0],
  ["M9", 175.0, 179.0],
  ["M9", 175.0, 181.0],
  ["M9", 175.0, 183.0],
  ["M9", 175.0, 217.0],
  ["M9", 175.0, 219.0],
  ["M9", 175.0, 221.0],
  ["M9", 175.0, 223.0],
  ["M9", 175.0, 225.0],
  ["M9", 175.0, 227.0],
  ["M9", 175.0, 229.0],
  ["M9", 175.0, 231.0],
  ["M9", 175.0, 233.0],
  ["M9", 225.0, 17.0],
  ["M9", 225.0, 19.0],
  ["M9", 225.0, 21.0],
  ["M9", 225.0, 23.0],
  ["M9", 225.0, 25.0],
  ["M9", 225.0, 27.0],
  ["M9", 225.0, 29.0],
  ["M9", 225.0, 31.0],
  ["M9", 225.0, 33.0],
  ["M9", 225.0, 67.0],
  ["M9", 225.0, 69.0],
  ["M9", 225.0, 71.0],
  ["M9", 225.0, 73.0],
  ["M9", 225.0, 75.0],
  ["M9", 225.0, 77.0],
  ["M9", 225.0, 79.0],
  ["M9", 225.0, 81.0],
  ["M9", 225.0, 83.0],
  ["M9", 225.0, 117.0],
  ["M9", 225.0, 119.0],
  ["M9", 225.0, 121.0],
  ["M9", 225.0, 123.0],
  ["M9", 225.0, 125.0],
  ["M9", 225.0, 127.0],
  ["M9", 225.0, 129.0],
  ["M9", 225.0, 131.0],
  ["M9", 225.0, 133.0],
  ["M9", 225.0, 167.0],
  ["M9", 225.0, 169.0],
  ["M9", 225.0, 171.0],
  ["M9", 225.0, 173.0],
  ["M9", 225.0, 175.0],
  ["M9", 225.0, 177.0],
  ["M9", 225.0, 179.0],
  ["M9", 225.0, 181.0],
  ["M9", 225.0, 183.0],
  ["M9", 225.0, 217.0],
  ["M9", 225.0, 219.0],
  ["M9", 225.0, 221.0],
  ["M9", 225.0, 223.0],
  ["M9", 225.0, 225.0],
  ["M9", 225.0, 227.0],
  ["M9", 225.0, 229.0],
  ["M9", 225.0, 231.0],
  ["M9", 225.0, 233.0],
  ["M9", 275.0, 17.0],
  ["M9", 275.0, 19.0],
  ["M9", 275.0, 21.0],
  ["M9", 275.0, 23.0],
  ["M9", 275.0, 25.0],
  ["M9", 275.0, 27.0],
  ["M9", 275.0, 29.0],
  ["M9", 275.0, 31.0],
  ["M9", 275.0, 33.0],
  ["M9", 275.0, 67.0],
  ["M9", 275.0, 69.0],
  ["M9", 275.0, 71.0],
  ["M9", 275.0, 73.0],
  ["M9", 275.0, 75.0],
  ["M9", 275.0, 77.0],
  ["M9", 275.0, 79.0],
  ["M9", 275.0, 81.0],
  ["M9", 275.0, 83.0],
  ["M9", 275.0, 117.0],
  ["M9", 275.0, 119.0],
  ["M9", 275.0, 121.0],
  ["M9", 275.0, 123.0],
  ["M9", 275.0, 125.0],
  ["M9", 275.0, 127.0],
  ["M9", 275.0, 129.0],
  ["M9", 275.0, 131.0],
  ["M9", 275.0, 133.0],
  ["M9", 275.0, 167.0],
  ["M9", 275.0, 169.0],
  ["M9", 275.0, 171.0],
  ["M9", 275.0, 173.0],
  ["M9", 275.0, 175.0],
  ["M9", 275.0, 177.0],
  ["M9", 275.0, 179.0],
  ["M9", 275.0, 181.0],
  ["M9", 275.0, 183.0],
  ["M9", 275.0, 217.0],
  ["M9", 275.0, 219.0],
  ["M9", 275.0, 221.0],
  ["M9", 275.0, 223.0],
  ["M9", 275.0, 225.0],
  ["M9", 275.0, 227.0],
  ["M9", 275.0, 229.0],
  ["M9", 275.0, 231.0],
  ["M9", 275.0, 233.0],
  ["M9", 325.0, 17.0],
  ["M9", 325.0, 19.0],
  ["M9", 325.0, 21.0],
  ["M9", 325.0, 23.0],
  ["M9", 325.0, 25.0],
  ["M9", 325.0, 27.0],
  ["M9", 325.0, 29.0],
  ["M9", 325.0, 31.0],
  ["M9", 325.0, 33.0],
  ["M9", 325.0, 67.0],
  ["M9", 325.0, 69.0],
  ["M9", 325.0, 71.0],
  ["M9", 325.0, 73.0],
  ["M9", 325.0, 75.0],
  ["M9", 325.0, 77.0],
  ["M9", 325.0, 79.0],
  ["M9", 325.0, 81.0],
  ["M9", 325.0, 83.0],
  ["M9", 325.0, 117.0],
  ["M9", 325.0, 119.0],
  ["M9", 325.0, 121.0],
  ["M9", 325.0, 123.0],
  ["M9", 325.0, 125.0],
  ["M9", 325.0, 127.0],
  ["M9", 325.0, 129.0],
  ["M9", 325.0, 131.0],
  ["M9", 325.0, 133.0],
  ["M9", 325.0, 167.0],
  ["M9", 325.0, 169.0],
  ["M9", 325.0, 171.0],
  ["M9", 325.0, 173.0],
  ["M9", 325.0, 175.0],
  ["M9", 325.0, 177.0],
  ["M9", 325.0, 179.0],
  ["M9", 325.0, 181.0],
  ["M9", 325.0, 183.0],
  ["M9", 325.0, 217.0],
  ["M9", 325.0, 219.0],
  ["M9", 325.0, 221.0],
  ["M9", 325.0, 223.0],
  ["M9", 325.0, 225.0],
  ["M9", 325.0, 227.0],
  ["M9", 325.0, 229.0],
  ["M9", 325.0, 231.0],
  ["M9", 325.0, 233.0],
  ["M9", 375.0, 17.0],
  ["M9", 375.0, 19.0],
  ["M9", 375.0, 21.0],
  ["M9", 375.0, 23.0],
  ["M9", 375.0, 25.0],
  ["M9", 375.0, 27.0],
  ["M9", 375.0, 29.0],
  ["M9", 375.0, 31.0],
  ["M9", 375.0, 33.0],
  ["M9", 375.0, 67.0],
  ["M9", 375.0, 69.0],
  ["M9", 375.0, 71.0],
  ["M9", 375.0, 73.0],
  ["M9", 375.0, 75.0],
  ["M9", 375.0, 77.0],
  ["M9", 375.0, 79.0],
  ["M9", 375.0, 81.0],
  ["M9", 375.0, 83.0],
  ["M9", 375.0, 117.0],
  ["M9", 375.0, 119.0],
  ["M9", 375.0, 121.0],
  ["M9", 375.0, 123.0],
  ["M9", 375.0, 125.0],
  ["M9", 375.0, 127.0],
  ["M9", 375.0, 129.0],
  ["M9", 375.0, 131.0],
  ["M9", 375.0, 133.0],
  ["M9", 375.0, 167.0],
  ["M9", 375.0, 169.0],
  ["M9", 375.0, 171.0],
  ["M9", 375.0, 173.0],
  ["M9", 375.0, 175.0],
  ["M9", 375.0, 177.0],
  ["M9", 375.0, 179.0],
  ["M9", 375.0, 181.0],
  ["M9", 375.0, 183.0],
  ["M9", 375.0, 217.0],
  ["M9", 375.0, 219.0],
  ["M9", 375.0, 221.0],
  ["M9", 375.0, 223.0],
  ["M9", 375.0, 225.0],
  ["M9", 375.0, 227.0],
  ["M9", 375.0, 229.0],
  ["M9", 375.0, 231.0],
  ["M9", 375.0, 233.0],
  ["M9", 425.0, 17.0],
  ["M9", 425.0, 19.0],
  ["M9", 425.0, 21.0],
  ["M9", 425.0, 23.0],
  ["M9", 425.0, 25.0],
  ["M9", 425.0, 27.0],
  ["M9", 425.0, 29.0],
  ["M9", 425.0, 31.0],
  ["M9", 425.0, 33.0],
  ["M9", 425.0, 67.0],
  ["M9", 425.0, 69.0],
  ["M9", 425.0, 71.0],
  ["M9", 425.0, 73.0],
  ["M9", 425.0, 75.0],
  ["M9", 425.0, 77.0],
  ["M9", 425.0, 79.0],
  ["M9", 425.0, 81.0],
  ["M9", 425.0, 83.0],
  ["M9", 425.0, 117.0],
  ["M9", 425.0, 119.0],
  ["M9", 425.0, 121.0],
  ["M9", 425.0, 123.0],
  ["M9", 425.0, 125.0],
  ["M9", 425.0, 127.0],
  ["M9", 425.0, 129.0],
  ["M9", 425.0, 131.0],
  ["M9", 425.0, 133.0],
  ["M9", 425.0, 167.0],
  ["M9", 425.0, 169.0],
  ["M9", 425.0, 171.0],
  ["M9", 425.0, 173.0],
  ["M9", 425.0, 175.0],
  ["M9", 425.0, 177.0],
  ["M9", 425.0, 179.0],
  ["M9", 425.0, 181.0],
  ["M9", 425.0, 183.0],
  ["M9", 425.0, 217.0],
  ["M9", 425.0, 219.0],
  ["M9", 425.0, 221.0],
  ["M9", 425.0, 223.0],
  ["M9", 425.0, 225.0],
  ["M9", 425.0, 227.0],
  ["M9", 425.0, 229.0],
  ["M9", 425.0, 231.0],
  ["M9", 425.0, 233.0],
  ["M9", 475.0, 17.0],
  ["M9", 475.0, 19.0],
  ["M9", 475.0, 21.0],
  ["M9", 475.0, 23.0],
  ["M9", 475.0, 25.0],
  ["M9", 475.0, 27.0],
  ["M9", 475.0, 29.0],
  ["M9", 475.0, 31.0],
  ["M9", 475.0, 33.0],
  ["M9", 475.0, 67.0],
  ["M9", 475.0, 69.0],
  ["M9", 475.0, 71.0],
  ["M9", 475.0, 73.0],
  ["M9", 475.0, 75.0],
  ["M9", 475.0, 77.0],
  ["M9", 475.0, 79.0],
  ["M9", 475.0, 81.0],
  ["M9", 475.0, 83.0],
  ["M9", 475.0, 117.0],
  ["M9", 475.0, 119.0],
  ["M9", 475.0, 121.0],
  ["M9", 475.0, 123.0],
  ["M9", 475.0, 125.0],
  ["M9", 475.0, 127.0],
  ["M9", 475.0, 129.0],
  ["M9", 475.0, 131.0],
  ["M9", 475.0, 133.0],
  ["M9", 475.0, 167.0],
  ["M9", 475.0, 169.0],
  ["M9", 475.0, 171.0],
  ["M9", 475.0, 173.0],
  ["M9", 475.0, 175.0],
  ["M9", 475.0, 177.0],
  ["M9", 475.0, 179.0],
  ["M9", 475.0, 181.0],
  ["M9", 475.0, 183.0],
  ["M9", 475.0, 217.0],
  ["M9", 475.0, 219.0],
  ["M9", 475.0, 221.0],
  ["M9", 475.0, 223.0],
  ["M9", 475.0, 225.0],
  ["M9", 475.0, 227.0],
  ["M9", 475.0, 229.0],
  ["M9", 475.0, 231.0],
  ["M9", 475.0, 233.0],
  ["M9", 525.0, 17.0],
  ["M9", 525.0, 19.0],
  ["M9", 525.0, 21.0],
  ["M9", 525.0, 23.0],
  ["M9", 525.0, 25.0],
  ["M9", 525.0, 27.0],
  ["M9", 525.0, 29.0],
  ["M9", 525.0, 31.0],
  ["M9", 525.0, 33.0],
  ["M9", 525.0, 67.0],
  ["M9", 525.0, 69.0],
  ["M9", 525.0, 71.0],
  ["M9", 525.0, 73.0],
  ["M9", 525.0, 75.0],
  ["M9", 525.0, 77.0],
  ["M9", 525.0, 79.0],
  ["M9", 525.0, 81.0],
  ["M9", 525.0, 83.0],
  ["M9", 525.0, 117.0],
  ["M9", 525.0, 119.0],
  ["M9", 525.0, 121.0],
  ["M9", 525.0, 123.0],
  ["M9", 525.0, 125.0],
  ["M9", 525.0, 127.0],
  ["M9", 525.0, 129.0],
  ["M9", 525.0, 131.0],
  ["M9", 525.0, 133.0],
  ["M9", 525.0, 167.0],
  ["M9", 525.0, 169.0],
  ["M9", 525.0, 171.0],
  ["M9", 525.0, 173.0],
  ["M9", 525.0, 175.0],
  ["M9", 525.0, 177.0],
  ["M9", 525.0, 179.0],
  ["M9", 525.0, 181.0],
  ["M9", 525.0, 183.0],
  ["M9", 525.0, 217.0],
  ["M9", 525.0, 219.0],
  ["M9", 525.0, 221.0],
  ["M9", 525.0, 223.0],
  ["M9", 525.0, 225.0],
  ["M9", 525.0, 227.0],
  ["M9", 525.0, 229.0],
  ["M9", 525.0, 231.0],
  ["M9", 525.0, 233.0],
  ["M9", 575.0, 17.0],
  ["M9", 575.0, 19.0],
  ["M9", 575.0, 21.0],
  ["M9", 575.0, 23.0],
  ["M9", 575.0, 25.0],
  ["M9", 575.0, 27.0],
  ["M9", 575.0, 29.0],
  ["M9", 575.0, 31.0],
  ["M9", 575.0, 33.0],
  ["M9", 575.0, 67.0],
  ["M9", 575.0, 69.0],
  ["M9", 575.0, 71.0],
  ["M9", 575.0, 73.0],
  ["M9", 575.0, 75.0],
  ["M9", 575.0, 77.0],
  ["M9", 575.0, 79.0],
  ["M9", 575.0, 81.0],
  ["M9", 575.0, 83.0],
  ["M9", 575.0, 117.0],
  ["M9", 575.0, 119.0],
  ["M9", 575.0, 121.0],
  ["M9", 575.0, 123.0],
  ["M9", 575.0, 125.0],
  ["M9", 575.0, 127.0],
  ["M9", 575.0, 129.0],
  ["M9", 575.0, 131.0],
  ["M9", 575.0, 133.0],
  ["M9", 575.0, 167.0],
  ["M9", 575.0, 169.0],
  ["M9", 575.0, 171.0],
  ["M9", 575.0, 173.0],
  ["M9", 575.0, 175.0],
  ["M9", 575.0, 177.0],
  ["M9", 575.0, 179.0],
  ["M9", 575.0, 181.0],
  ["M9", 575.0, 183.0],
  ["M9", 575.0, 217.0],
  ["M9", 575.0, 219.0],
  ["M9", 575.0, 221.0],
  ["M9", 575.0, 223.0],
  ["M9", 575.0, 225.0],
  ["M9", 575.0, 227.0],
  ["M9", 575.0, 229.0],
  ["M9", 575.0, 231.0],
  ["M9", 575.0, 233.0],
  ["M9", 625.0, 17.0],
  ["M9", 625.0, 19.0],
  ["M9", 625.0, 21.0],
  ["M9", 625.0, 23.0],
  ["M9", 625.0, 25.0],
  ["M9", 625.0, 27.0],
  ["M9", 625.0, 29.0],
  ["M9", 625.0, 31.0],
  ["M9", 625.0, 33.0],
  ["M9", 625.0, 67.0],
  ["M9", 625.0, 69.0],
  ["M9", 625.0, 71.0],
  ["M9", 625.0, 73.0],
  ["M9", 625.0, 75.0],
  ["M9", 625.0, 77.0],
  ["M9", 625.0, 79.0],
  ["M9", 625.0, 81.0],
  ["M9", 625.0, 83.0],
  ["M9", 625.0, 117.0],
  ["M9", 625.0, 119.0],
  ["M9", 625.0, 121.0],
  ["M9", 625.0, 123.0],
  ["M9", 625.0, 125.0],
  ["M9", 625.0, 127.0],
  ["M9", 625.0, 129.0],
  ["M9", 625.0, 131.0],
  ["M9", 625.0, 133.0],
  ["M9", 625.0, 167.0],
  ["M9", 625.0, 169.0],
  ["M9", 625.0, 171.0],
  ["M9", 625.0, 173.0],
  ["M9", 625.0, 175.0],
  ["M9", 625.0, 177.0],
  ["M9", 625.0, 179.0],
  ["M9", 625.0, 181.0],
  ["M9", 625.0, 183.0],
  ["M9", 625.0, 217.0],
  ["M9", 625.0, 219.0],
  ["M9", 625.0, 221.0],
  ["M9", 625.0, 223.0],
  ["M9", 625.0, 225.0],
  ["M9", 625.0, 227.0],
  ["M9", 625.0, 229.0],
  ["M9", 625.0, 231.0],
  ["M9", 625.0, 233.0],
]
sources.VSS = [
  ["M9", 50.0, 42.0],
  ["M9", 50.0, 44.0],
  ["M9", 50.0, 46.0],
  ["M9", 50.0, 48.0],
  ["M9", 50.0, 50.0],
  ["M9", 50.0, 52.0],
  ["M9", 50.0, 54.0],
  ["M9", 50.0, 56.0],
  ["M9", 50.0, 58.0],
  ["M9", 50.0, 92.0],
  ["M9", 50.0, 94.0],
  ["M9", 50.0, 96.0],
  ["M9", 50.0, 98.0],
  ["M9", 50.0, 100.0],
  ["M9", 50.0, 102.0],
  ["M9", 50.0, 104.0],
  ["M9", 50.0, 106.0],
  ["M9", 50.0, 108.0],
  ["M9", 50.0, 142.0],
  ["M9", 50.0, 144.0],
  ["M9", 50.0, 146.0],
  ["M9", 50.0, 148.0],
  ["M9", 50.0, 150.0],
  ["M9", 50.0, 152.0],
  ["M9", 50.0, 154.0],
  ["M9", 50.0, 156.0],
  ["M9", 50.0, 158.0],
  ["M9", 50.0, 192.0],
  ["M9", 50.0, 194.0],
  ["M9", 50.0, 196.0],
  ["M9", 50.0, 198.0],
  ["M9", 50.0, 200.0],
  ["M9", 50.0, 202.0],
  ["M9", 50.0, 204.0],
  ["M9", 50.0, 206.0],
  ["M9", 50.0, 208.0],
  ["M9", 50.0, 242.0],
  ["M9", 50.0, 244.0],
  ["M9", 50.0, 246.0],
  ["M9", 50.0, 248.0],
  ["M9", 50.0, 250.0],
  ["M9", 50.0, 252.0],
  ["M9", 50.0, 254.0],
  ["M9", 50.0, 256.0],
  ["M9", 50.0, 258.0],
  ["M9", 100.0, 42.0],
  ["M9", 100.0, 44.0],
  ["M9", 100.0, 46.0],
  ["M9", 100.0, 48.0],
  ["M9", 100.0, 50.0],
  ["M9", 100.0, 52.0],
  ["M9", 100.0, 54.0],
  ["M9", 100.0, 56.0],
  ["M9", 100.0, 58.0],
  ["M9", 100.0, 92.0],
  ["M9", 100.0, 94.0],
  ["M9", 100.0, 96.0],
  ["M9", 100.0, 98.0],
  ["M9", 100.0, 100.0],
  ["M9", 100.0, 102.0],
  ["M9", 100.0, 104.0],
  ["M9", 100.0, 106.0],
  ["M9", 100.0, 108.0],
  ["M9", 100.0, 142.0],
  ["M9", 100.0, 144.0],
  ["M9", 100.0, 146.0],
  ["M9", 100.0, 148.0],
  ["M9", 100.0, 150.0],
  ["M9", 100.0, 152.0],
  ["M9", 100.0, 154.0],
  ["M9", 100.0, 156.0],
  ["M9", 100.0, 158.0],
  ["M9", 100.0, 192.0],
  ["M9", 100.0, 194.0],
  ["M9", 100.0, 196.0],
  ["M9", 100.0, 198.0],
  ["M9", 100.0, 200.0],
  ["M9", 100.0, 202.0],
  ["M9", 100.0, 204.0],
  ["M9", 100.0, 206.0],
  ["M9", 100.0, 208.0],
  ["M9", 100.0, 242.0],
  ["M9", 100.0, 244.0],
  ["M9", 100.0, 246.0],
  ["M9", 100.0, 248.0],
  ["M9", 100.0, 250.0],
  ["M9", 100.0, 252.0],
  ["M9", 100.0, 254.0],
  ["M9", 100.0, 256.0],
  ["M9", 100.0, 258.0],
  ["M9", 150.0, 42.0],
  ["M9", 150.0, 44.0],
  ["M9", 150.0, 46.0],
  ["M9", 150.0, 48.0],
  ["M9", 150.0, 50.0],
  ["M9", 150.0, 52.0],
  ["M9", 150.0, 54.0],
  ["M9", 150.0, 56.0],
  ["M9", 150.0, 58.0],
  ["M9", 150.0, 92.0],
  ["M9", 150.0, 94.0],
  ["M9", 150.0, 96.0],
  ["M9", 150.0, 98.0],
  ["M9", 150.0, 100.0],
  ["M9", 150.0, 102.0],
  ["M9", 150.0, 104.0],
  ["M9", 150.0, 106.0],
  ["M9", 150.0, 108.0],
  ["M9", 150.0, 142.0],
  ["M9", 150.0, 144.0],
  ["M9", 150.0, 146.0],
  ["M9", 150.0, 148.0],
  ["M9", 150.0, 150.0],
  ["M9", 150.0, 152.0],
  ["M9", 150.0, 154.0],
  ["M9", 150.0, 156.0],
  ["M9", 150.0, 158.0],
  ["M9", 150.0, 192.0],
  ["M9", 150.0, 194.0],
  ["M9", 150.0, 196.0],
  ["M9", 150.0, 198.0],
  ["M9", 150.0, 200.0],
  ["M9", 150.0, 202.0],
  ["M9", 150.0, 204.0],
  ["M9", 150.0, 206.0],
  ["M9", 150.0, 208.0],
  ["M9", 150.0, 242.0],
  ["M9", 150.0, 244.0],
  ["M9", 150.0, 246.0],
  ["M9", 150.0, 248.0],
  ["M9", 150.0, 250.0],
  ["M9", 150.0, 252.0],
  ["M9", 150.0, 254.0],
  ["M9", 150.0, 256.0],
  ["M9", 150.0, 258.0],
  ["M9", 200.0, 42.0],
  ["M9", 200.0, 44.0],
  ["M9", 200.0, 46.0],
  ["M9", 200.0, 48.0],
  ["M9", 200.0, 50.0],
  ["M9", 200.0, 52.0],
  ["M9", 200.0, 54.0],
  ["M9", 200.0, 56.0],
  ["M9", 200.0, 58.0],
  ["M9", 200.0, 92.0],
  ["M9", 200.0, 94.0],
  ["M9", 200.0, 96.0],
  ["M9", 200.0, 98.0],
  ["M9", 200.0, 100.0],
  ["M9", 200.0, 102.0],
  ["M9", 200.0, 104.0],
  ["M9", 200.0, 106.0],
  ["M9", 200.0, 108.0],
  ["M9", 200.0, 142.0],
  ["M9", 200.0, 144.0],
  ["M9", 200.0, 146.0],
  ["M9", 200.0, 148.0],
  ["M9", 200.0, 150.0],
  ["M9", 200.0, 152.0],
  ["M9", 200.0, 154.0],
  ["M9", 200.0, 156.0],
  ["M9", 200.0, 158.0],
  ["M9", 200.0, 192.0],
  ["M9", 200.0, 194.0],
  ["M9", 200.0, 196.0],
  ["M9", 200.0, 198.0],
  ["M9", 200.0, 200.0],
  ["M9", 200.0, 202.0],
  ["M9", 200.0, 204.0],
  ["M9", 200.0, 206.0],
  ["M9", 200.0, 208.0],
  ["M9", 200.0, 242.0],
  ["M9", 200.0, 244.0],
  ["M9", 200.0, 246.0],
  ["M9", 200.0, 248.0],
  ["M9", 200.0, 250.0],
  ["M9", 200.0, 252.0],
  ["M9", 200.0, 254.0],
  ["M9", 200.0, 256.0],
  ["M9", 200.0, 258.0],
  ["M9", 250.0, 42.0],
  ["M9", 250.0, 44.0],
  ["M9", 250.0, 46.0],
  ["M9", 250.0, 48.0],
  ["M9", 250.0, 50.0],
  ["M9", 250.0, 52.0],
  ["M9", 250.0, 54.0],
  ["M9", 250.0, 56.0],
  ["M9", 250.0, 58.0],
  ["M9", 250.0, 92.0],
  ["M9", 250.0, 94.0],
  ["M9", 250.0, 96.0],
  ["M9", 250.0, 98.0],
  ["M9", 250.0, 100.0],
  ["M9", 250.0, 102.0],
  ["M9", 250.0, 104.0],
  ["M9", 250.0, 106.0],
  ["M9", 250.0, 108.0],
  ["M9", 250.0, 142.0],
  ["M9", 250.0, 144.0],
  ["M9", 250.0, 146.0],
  ["M9", 250.0, 148.0],
  ["M9", 250.0, 150.0],
  ["M9", 250.0, 152.0],
  ["M9", 250.0, 154.0],
  ["M9", 250.0, 156.0],
  ["M9", 250.0, 158.0],
  ["M9", 250.0, 192.0],
  ["M9", 250.0, 194.0],
  ["M9", 250.0, 196.0],
  ["M9", 250.0, 198.0],
  ["M9", 250.0, 200.0],
  ["M9", 250.0, 202.0],
  ["M9", 250.0, 204.0],
  ["M9", 250.0, 206.0],
  ["M9", 250.0, 208.0],
  ["M9", 250.0, 242.0],
  ["M9", 250.0, 244.0],
  ["M9", 250.0, 246.0],
  ["M9", 250.0, 248.0],
  ["M9", 250.0, 250.0],
  ["M9", 250.0, 252.0],
  ["M9", 250.0, 254.0],
  ["M9", 250.0, 256.0],
  ["M9", 250.0, 258.0],
  ["M9", 300.0, 42.0],
  ["M9", 300.0, 44.0],
  ["M9", 300.0, 46.0],
  ["M9", 300.0, 48.0],
  ["M9", 300.0, 50.0],
  ["M9", 300.0, 52.0],
  ["M9", 300.0, 54.0],
  ["M9", 300.0, 56.0],
  ["M9", 300.0, 58.0],
  ["M9", 300.0, 92.0],
  ["M9", 300.0, 94.0],
  ["M9", 300.0, 96.0],
  ["M9", 300.0, 98.0],
  ["M9", 300.0, 100.0],
  ["M9", 300.0, 102.0],
  ["M9", 300.0, 104.0],
  ["M9", 300.0, 106.0],
  ["M9", 300.0, 108.0],
  ["M9", 300.0, 142.0],
  ["M9", 300.0, 144.0],
  ["M9", 300.0, 146.0],
  ["M9", 300.0, 148.0],
  ["M9", 300.0, 150.0],
  ["M9", 300.0, 152.0],
  ["M9", 300.0, 154.0],
  ["M9", 300.0, 156.0],
  ["M9", 300.0, 158.0],
  ["M9", 300.0, 192.0],
  ["M9", 300.0, 194.0],
  ["M9", 300.0, 196.0],
  ["M9", 300.0, 198.0],
  ["M9", 300.0, 200.0],
  ["M9", 300.0, 202.0],
  ["M9", 300.0, 204.0],
  ["M9", 300.0, 206.0],
  ["M9", 300.0, 208.0],
  ["M9", 300.0, 242.0],
  ["M9", 300.0, 244.0],
  ["M9", 300.0, 246.0],
  ["M9", 300.0, 248.0],
  ["M9", 300.0, 250.0],
  ["M9", 300.0, 252.0],
  ["M9", 300.0, 254.0],
  ["M9", 300.0, 256.0],
  ["M9", 300.0, 258.0],
  ["M9", 350.0, 42.0],
  ["M9", 350.0, 44.0],
  ["M9", 350.0, 46.0],
  ["M9", 350.0, 48.0],
  ["M9", 350.0, 50.0],
  ["M9", 350.0, 52.0],
  ["M9", 350.0, 54.0],
  ["M9", 350.0, 56.0],
  ["M9", 350.0, 58.0],
  ["M9", 350.0, 92.0],
  ["M9", 350.0, 94.0],
  ["M9", 350.0, 96.0],
  ["M9", 350.0, 98.0],
  ["M9", 350.0, 100.0],
  ["M9", 350.0, 102.0],
  ["M9", 350.0, 104.0],
  ["M9", 350.0, 106.0],
  ["M9", 350.0, 108.0],
  ["M9", 350.0, 142.0],
  ["M9", 350.0, 144.0],
  ["M9", 350.0, 146.0],
  ["M9", 350.0, 148.0],
  ["M9", 350.0, 150.0],
  ["M9", 350.0, 152.0],
  ["M9", 350.0, 154.0],
  ["M9", 350.0, 156.0],
  ["M9", 350.0, 158.0],
  ["M9", 350.0, 192.0],
  ["M9", 350.0, 194.0],
  ["M9", 350.0, 196.0],
  ["M9", 350.0, 198.0],
  ["M9", 350.0, 200.0],
  ["M9", 350.0, 202.0],
  ["M9", 350.0, 204.0],
  ["M9", 350.0, 206.0],
  ["M9", 350.0, 208.0],
  ["M9", 350.0, 242.0],
  ["M9", 350.0, 244.0],
  ["M9", 350.0, 246.0],
  ["M9", 350.0, 248.0],
  ["M9", 350.0, 250.0],
  ["M9", 350.0, 252.0],
  ["M9", 350.0, 254.0],
  ["M9", 350.0, 256.0],
  ["M9", 350.0, 258.0],
  ["M9", 400.0, 42.0],
  ["M9", 400.0, 44.0],
  ["M9", 400.0, 46.0],
  ["M9", 400.0, 48.0],
  ["M9", 400.0, 50.0],
  ["M9", 400.0, 52.0],
  ["M9", 400.0, 54.0],
  ["M9", 400.0, 56.0],
  ["M9", 400.0, 58.0],
  ["M9", 400.0, 92.0],
  ["M9", 400.0, 94.0],
  ["M9", 400.0, 96.0],
  ["M9", 400.0, 98.0],
  ["M9", 400.0, 100.0],
  ["M9", 400.0, 102.0],
  ["M9", 400.0, 104.0],
  ["M9", 400.0, 106.0],
  ["M9", 400.0, 108.0],
  ["M9", 400.0, 142.0],
  ["M9", 400.0, 144.0],
  ["M9", 400.0, 146.0],
  ["M9", 400.0, 148.0],
  ["M9", 400.0, 150.0],
  ["M9", 400.0, 152.0],
  ["M9", 400.0, 154.0],
  ["M9", 400.0, 156.0],
  ["M9", 400.0, 158.0],
  ["M9", 400.0, 192.0],
  ["M9", 400.0, 194.0],
  ["M9", 400.0, 196.0],
  ["M9", 400.0, 198.0],
  ["M9", 400.0, 200.0],
  ["M9", 400.0, 202.0],
  ["M9", 400.0, 204.0],
  ["M9", 400.0, 206.0],
  ["M9", 400.0, 208.0],
  ["M9", 400.0, 242.0],
  ["M9", 400.0, 244.0],
  ["M9", 400.0, 246.0],
  ["M9", 400.0, 248.0],
  ["M9", 400.0, 250.0],
  ["M9", 400.0, 252.0],
  ["M9", 400.0, 254.0],
  ["M9", 400.0, 256.0],
  ["M9", 400.0, 258.0],
  ["M9", 450.0, 42.0],
  ["M9", 450.0, 44.0],
  ["M9", 450.0, 46.0],
  ["M9", 450.0, 48.0],
  ["M9", 450.0, 50.0],
  ["M9", 450.0, 52.0],
  ["M9", 450.0, 54.0],
  ["M9", 450.0, 56.0],
  ["M9", 450.0, 58.0],
  ["M9", 450.0, 92.0],
  ["M9", 450.0, 94.0],
  ["M9", 450.0, 96.0],
  ["M9", 450.0, 98.0],
  ["M9", 450.0, 100.0],
  ["M9", 450.0, 102.0],
  ["M9", 450.0, 104.0],
  ["M9", 450.0, 106.0],
  ["M9", 450.0, 108.0],
  ["M9", 450.0, 142.0],
  ["M9", 450.0, 144.0],
  ["M9", 450.0, 146.0],
  ["M9", 450.0, 148.0],
  ["M9", 450.0, 150.0],
  ["M9", 450.0, 152.0],
  ["M9", 450.0, 154.0],
  ["M9", 450.0, 156.0],
  ["M9", 450.0, 158.0],
  ["M9", 450.0, 192.0],
  ["M9", 450.0, 194.0],
  ["M9", 450.0, 196.0],
  ["M9", 450.0, 198.0],
  ["M9", 450.0, 200.0],
  ["M9", 450.0, 202.0],
  ["M9", 450.0, 204.0],
  ["M9", 450.0, 206.0],
  ["M9", 450.0, 208.0],
  ["M9", 450.0, 242.0],
  ["M9", 450.0, 244.0],
  ["M9", 450.0, 246.0],
  ["M9", 450.0, 248.0],
  ["M9", 450.0, 250.0],
  ["M9", 450.0, 252.0],
  ["M9", 450.0, 254.0],
  ["M9", 450.0, 256.0],
  ["M9", 450.0, 258.0],
  ["M9", 500.0, 42.0],
  ["M9", 500.0, 44.0],
  ["M9", 500.0, 46.0],
  ["M9", 500.0, 48.0],
  ["M9", 500.0, 50.0],
  ["M9", 500.0, 52.0],
  ["M9", 500.0, 54.0],
  ["M9", 500.0, 56.0],
  ["M9", 500.0, 58.0],
  ["M9", 500.0, 92.0],
  ["M9", 500.0, 94.0],
  ["M9", 500.0, 96.0],
  ["M9", 500.0, 98.0],
  ["M9", 500.0, 100.0],
  ["M9", 500.0, 102.0],
  ["M9", 500.0, 104.0],
  ["M9", 500.0, 106.0],
  ["M9", 500.0, 108.0],
  ["M9", 500.0, 142.0],
  ["M9", 500.0, 144.0],
  ["M9", 500.0, 146.0],
  ["M9", 500.0, 148.0],
  ["M9", 500.0, 150.0],
  ["M9", 500.0, 152.0],
  ["M9", 500.0, 154.0],
  ["M9", 500.0, 156.0],
  ["M9", 500.0, 158.0],
  ["M9", 500.0, 192.0],
  ["M9", 500.0, 194.0],
  ["M9", 500.0, 196.0],
  ["M9", 500.0, 198.0],
  ["M9", 500.0, 200.0],
  ["M9", 500.0, 202.0],
  ["M9", 500.0, 204.0],
  ["M9", 500.0, 206.0],
  ["M9", 500.0, 208.0],
  ["M9", 500.0, 242.0],
  ["M9", 500.0, 244.0],
  ["M9", 500.0, 246.0],
  ["M9", 500.0, 248.0],
  ["M9", 500.0, 250.0],
  ["M9", 500.0, 252.0],
  ["M9", 500.0, 254.0],
  ["M9", 500.0, 256.0],
  ["M9", 500.0, 258.0],
  ["M9", 550.0, 42.0],
  ["M9", 550.0, 44.0],
  ["M9", 550.0, 46.0],
  ["M9", 550.0, 48.0],
  ["M9", 550.0, 50.0],
  ["M9", 550.0, 52.0],
  ["M9", 550.0, 54.0],
  ["M9", 550.0, 56.0],
  ["M9", 550.0, 58.0],
  ["M9", 550.0, 92.0],
  ["M9", 550.0, 94.0],
  ["M9", 550.0, 96.0],
  ["M9", 550.0, 98.0],
  ["M9", 550.0, 100.0],
  ["M9", 550.0, 102.0],
  ["M9", 550.0, 104.0],
  ["M9", 550.0, 106.0],
  ["M9", 550.0, 108.0],
  ["M9", 550.0, 142.0],
  ["M9", 550.0, 144.0],
  ["M9", 550.0, 146.0],
  ["M9", 550.0, 148.0],
  ["M9", 550.0, 150.0],
  ["M9", 550.0, 152.0],
  ["M9", 550.0, 154.0],
  ["M9", 550.0, 156.0],
  ["M9", 550.0, 158.0],
  ["M9", 550.0, 192.0],
  ["M9", 550.0, 194.0],
  ["M9", 550.0, 196.0],
  ["M9", 550.0, 198.0],
  ["M9", 550.0, 200.0],
  ["M9", 550.0, 202.0],
  ["M9", 550.0, 204.0],
  ["M9", 550.0, 206.0],
  ["M9", 550.0, 208.0],
  ["M9", 550.0, 242.0],
  ["M9", 550.0, 244.0],
  ["M9", 550.0, 246.0],
  ["M9", 550.0, 248.0],
  ["M9", 550.0, 250.0],
  ["M9", 550.0, 252.0],
  ["M9", 550.0, 254.0],
  ["M9", 550.0, 256.0],
  ["M9", 550.0, 258.0],
  ["M9", 600.0, 42.0],
  ["M9", 600.0, 44.0],
  ["M9", 600.0, 46.0],
  ["M9", 600.0, 48.0],
  ["M9", 600.0, 50.0],
  ["M9", 600.0, 52.0],
  ["M9", 600.0, 54.0],
  ["M9", 600.0, 56.0],
  ["M9", 600.0, 58.0],
  ["M9", 600.0, 92.0],
  ["M9", 600.0, 94.0],
  ["M9", 600.0, 96.0],
  ["M9", 600.0, 98.0],
  ["M9", 600.0, 100.0],
  ["M9", 600.0, 102.0],
  ["M9", 600.0, 104.0],
  ["M9", 600.0, 106.0],
  ["M9", 600.0, 108.0],
  ["M9", 600.0, 142.0],
  ["M9", 600.0, 144.0],
  ["M9", 600.0, 146.0],
  ["M9", 600.0, 148.0],
  ["M9", 600.0, 150.0],
  ["M9", 600.0, 152.0],
  ["M9", 600.0, 154.0],
  ["M9", 600.0, 156.0],
  ["M9", 600.0, 158.0],
  ["M9", 600.0, 192.0],
  ["M9", 600.0, 194.0],
  ["M9", 600.0, 196.0],
  ["M9", 600.0, 198.0],
  ["M9", 600.0, 200.0],
  ["M9", 600.0, 202.0],
  ["M9", 600.0, 204.0],
  ["M9", 600.0, 206.0],
  ["M9", 600.0, 208.0],
  ["M9", 600.0, 242.0],
  ["M9", 600.0, 244.0],
  ["M9", 600.0, 246.0],
  ["M9", 600.0, 248.0],
  ["M9", 600.0, 250.0],
  ["M9", 600.0, 252.0],
  ["M9", 600.0, 254.0],
  ["M9", 600.0, 256.0],
  ["M9", 600.0, 258.0],
  ["M9", 650.0, 42.0],
  ["M9", 650.0, 44.0],
  ["M9", 650.0, 46.0],
  ["M9", 650.0, 48.0],
  ["M9", 650.0, 50.0],
  ["M9", 650.0, 52.0],
  ["M9", 650.0, 54.0],
  ["M9", 650.0, 56.0],
  ["M9", 650.0, 58.0],
  ["M9", 650.0, 92.0],
  ["M9", 650.0, 94.0],
  ["M9", 650.0, 96.0],
  ["M9", 650.0, 98.0],
  ["M9", 650.0, 100.0],
  ["M9", 650.0, 102.0],
  ["M9", 650.0, 104.0],
  ["M9", 650.0, 106.0],
  ["M9", 650.0, 108.0],
  ["M9", 650.0, 142.0],
  ["M9", 650.0, 144.0],
  ["M9", 650.0, 146.0],
  ["M9", 650.0, 148.0],
  ["M9", 650.0, 150.0],
  ["M9", 650.0, 152.0],
  ["M9", 650.0, 154.0],
  ["M9", 650.0, 156.0],
  ["M9", 650.0, 158.0],
  ["M9", 650.0, 192.0],
  ["M9", 650.0, 194.0],
  ["M9", 650.0, 196.0],
  ["M9", 650.0, 198.0],
  ["M9", 650.0, 200.0],
  ["M9", 650.0, 202.0],
  ["M9", 650.0, 204.0],
  ["M9", 650.0, 206.0],
  ["M9", 650.0, 208.0],
  ["M9", 650.0, 242.0],
  ["M9", 650.0, 244.0],
  ["M9", 650.0, 246.0],
  ["M9", 650.0, 248.0],
  ["M9", 650.0, 250.0],
  ["M9", 650.0, 252.0],
  ["M9", 650.0, 254.0],
  ["M9", 650.0, 256.0],
  ["M9", 650.0, 258.0],
]
