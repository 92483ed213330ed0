# Supply sources of dqc_top at its bump pads, written by flow/top/bump_sources.py
# from build/vspine/dqc_top/floorplan.def: do not edit.

[power]
sources.VDD = [
  ["M9", 19.993, 8.765],
  ["M9", 12.793, 1.565],
  ["M9", 12.793, 15.965],
  ["M9", 27.193, 1.565],
  ["M9", 27.193, 15.965],
  ["M9", 19.993, 58.765],
  ["M9", 12.793, 51.565],
  ["M9", 12.793, 65.965],
  ["M9", 27.193, 51.565],
  ["M9", 27.193, 65.965],
  ["M9", 19.993, 108.765],
  ["M9", 12.793, 101.565],
  ["M9", 12.793, 115.965],
  ["M9", 27.193, 101.565],
  ["M9", 27.193, 115.965],
  ["M9", 19.993, 158.765],
  ["M9", 12.793, 151.565],
  ["M9", 12.793, 165.965],
  ["M9", 27.193, 151.565],
  ["M9", 27.193, 165.965],
  ["M9", 19.993, 208.765],
  ["M9", 12.793, 201.565],
  ["M9", 12.793, 215.965],
  ["M9", 27.193, 201.565],
  ["M9", 27.193, 215.965],
  ["M9", 19.993, 258.765],
  ["M9", 12.793, 251.565],
  ["M9", 12.793, 265.965],
  ["M9", 27.193, 251.565],
  ["M9", 27.193, 265.965],
  ["M9", 19.993, 308.765],
  ["M9", 12.793, 301.565],
  ["M9", 12.793, 315.965],
  ["M9", 27.193, 301.565],
  ["M9", 27.193, 315.965],
  ["M9", 19.993, 358.765],
  ["M9", 12.793, 351.565],
  ["M9", 12.793, 365.965],
  ["M9", 27.193, 351.565],
  ["M9", 27.193, 365.965],
  ["M9", 19.993, 408.765],
  ["M9", 12.793, 401.565],
  ["M9", 12.793, 415.965],
  ["M9", 27.193, 401.565],
  ["M9", 27.193, 415.965],
  ["M9", 69.993, 8.765],
  ["M9", 62.793, 1.565],
  ["M9", 62.793, 15.965],
  ["M9", 77.193, 1.565],
  ["M9", 77.193, 15.965],
  ["M9", 69.993, 58.765],
  ["M9", 62.793, 51.565],
  ["M9", 62.793, 65.965],
  ["M9", 77.193, 51.565],
  ["M9", 77.193, 65.965],
  ["M9", 69.993, 108.765],
  ["M9", 62.793, 101.565],
  ["M9", 62.793, 115.965],
  ["M9", 77.193, 101.565],
  ["M9", 77.193, 115.965],
  ["M9", 69.993, 158.765],
  ["M9", 62.793, 151.565],
  ["M9", 62.793, 165.965],
  ["M9", 77.193, 151.565],
  ["M9", 77.193, 165.965],
  ["M9", 69.993, 208.765],
  ["M9", 62.793, 201.565],
  ["M9", 62.793, 215.965],
  ["M9", 77.193, 201.565],
  ["M9", 77.193, 215.965],
  ["M9", 69.993, 258.765],
  ["M9", 62.793, 251.565],
  ["M9", 62.793, 265.965],
  ["M9", 77.193, 251.565],
  ["M9", 77.193, 265.965],
  ["M9", 69.993, 308.765],
  ["M9", 62.793, 301.565],
  ["M9", 62.793, 315.965],
  ["M9", 77.193, 301.565],
  ["M9", 77.193, 315.965],
  ["M9", 69.993, 358.765],
  ["M9", 62.793, 351.565],
  ["M9", 62.793, 365.965],
  ["M9", 77.193, 351.565],
  ["M9", 77.193, 365.965],
  ["M9", 69.993, 408.765],
  ["M9", 62.793, 401.565],
  ["M9", 62.793, 415.965],
  ["M9", 77.193, 401.565],
  ["M9", 77.193, 415.965],
  ["M9", 119.993, 8.765],
  ["M9", 112.793, 1.565],
  ["M9", 112.793, 15.965],
  ["M9", 127.193, 1.565],
  ["M9", 127.193, 15.965],
  ["M9", 119.993, 58.765],
  ["M9", 112.793, 51.565],
  ["M9", 112.793, 65.965],
  ["M9", 127.193, 51.565],
  ["M9", 127.193, 65.965],
  ["M9", 119.993, 108.765],
  ["M9", 112.793, 101.565],
  ["M9", 112.793, 115.965],
  ["M9", 127.193, 101.565],
  ["M9", 127.193, 115.965],
  ["M9", 119.993, 158.765],
  ["M9", 112.793, 151.565],
  ["M9", 112.793, 165.965],
  ["M9", 127.193, 151.565],
  ["M9", 127.193, 165.965],
  ["M9", 119.993, 208.765],
  ["M9", 112.793, 201.565],
  ["M9", 112.793, 215.965],
  ["M9", 127.193, 201.565],
  ["M9", 127.193, 215.965],
  ["M9", 119.993, 258.765],
  ["M9", 112.793, 251.565],
  ["M9", 112.793, 265.965],
  ["M9", 127.193, 251.565],
  ["M9", 127.193, 265.965],
  ["M9", 119.993, 308.765],
  ["M9", 112.793, 301.565],
  ["M9", 112.793, 315.965],
  ["M9", 127.193, 301.565],
  ["M9", 127.193, 315.965],
  ["M9", 119.993, 358.765],
  ["M9", 112.793, 351.565],
  ["M9", 112.793, 365.965],
  ["M9", 127.193, 351.565],
  ["M9", 127.193, 365.965],
  ["M9", 119.993, 408.765],
  ["M9", 112.793, 401.565],
  ["M9", 112.793, 415.965],
  ["M9", 127.193, 401.565],
  ["M9", 127.193, 415.965],
  ["M9", 169.993, 8.765],
  ["M9", 162.793, 1.565],
  ["M9", 162.793, 15.965],
  ["M9", 177.193, 1.565],
  ["M9", 177.193, 15.965],
  ["M9", 169.993, 58.765],
  ["M9", 162.793, 51.565],
  ["M9", 162.793, 65.965],
  ["M9", 177.193, 51.565],
  ["M9", 177.193, 65.965],
  ["M9", 169.993, 108.765],
  ["M9", 162.793, 101.565],
  ["M9", 162.793, 115.965],
  ["M9", 177.193, 101.565],
  ["M9", 177.193, 115.965],
  ["M9", 169.993, 158.765],
  ["M9", 162.793, 151.565],
  ["M9", 162.793, 165.965],
  ["M9", 177.193, 151.565],
  ["M9", 177.193, 165.965],
  ["M9", 169.993, 208.765],
  ["M9", 162.793, 201.565],
  ["M9", 162.793, 215.965],
  ["M9", 177.193, 201.565],
  ["M9", 177.193, 215.965],
  ["M9", 169.993, 258.765],
  ["M9", 162.793, 251.565],
  ["M9", 162.793, 265.965],
  ["M9", 177.193, 251.565],
  ["M9", 177.193, 265.965],
  ["M9", 169.993, 308.765],
  ["M9", 162.793, 301.565],
  ["M9", 162.793, 315.965],
  ["M9", 177.193, 301.565],
  ["M9", 177.193, 315.965],
  ["M9", 169.993, 358.765],
  ["M9", 162.793, 351.565],
  ["M9", 162.793, 365.965],
  ["M9", 177.193, 351.565],
  ["M9", 177.193, 365.965],
  ["M9", 169.993, 408.765],
  ["M9", 162.793, 401.565],
  ["M9", 162.793, 415.965],
  ["M9", 177.193, 401.565],
  ["M9", 177.193, 415.965],
  ["M9", 219.993, 8.765],
  ["M9", 212.793, 1.565],
  ["M9", 212.793, 15.965],
  ["M9", 227.193, 1.565],
  ["M9", 227.193, 15.965],
  ["M9", 219.993, 58.765],
  ["M9", 212.793, 51.565],
  ["M9", 212.793, 65.965],
  ["M9", 227.193, 51.565],
  ["M9", 227.193, 65.965],
  ["M9", 219.993, 108.765],
  ["M9", 212.793, 101.565],
  ["M9", 212.793, 115.965],
  ["M9", 227.193, 101.565],
  ["M9", 227.193, 115.965],
  ["M9", 219.993, 158.765],
  ["M9", 212.793, 151.565],
  ["M9", 212.793, 165.965],
  ["M9", 227.193, 151.565],
  ["M9", 227.193, 165.965],
  ["M9", 219.993, 208.765],
  ["M9", 212.793, 201.565],
  ["M9", 212.793, 215.965],
  ["M9", 227.193, 201.565],
  ["M9", 227.193, 215.965],
  ["M9", 219.993, 258.765],
  ["M9", 212.793, 251.565],
  ["M9", 212.793, 265.965],
  ["M9", 227.193, 251.565],
  ["M9", 227.193, 265.965],
  ["M9", 219.993, 308.765],
  ["M9", 212.793, 301.565],
  ["M9", 212.793, 315.965],
  ["M9", 227.193, 301.565],
  ["M9", 227.193, 315.965],
  ["M9", 219.993, 358.765],
  ["M9", 212.793, 351.565],
  ["M9", 212.793, 365.965],
  ["M9", 227.193, 351.565],
  ["M9", 227.193, 365.965],
  ["M9", 219.993, 408.765],
  ["M9", 212.793, 401.565],
  ["M9", 212.793, 415.965],
  ["M9", 227.193, 401.565],
  ["M9", 227.193, 415.965],
  ["M9", 269.993, 8.765],
  ["M9", 262.793, 1.565],
  ["M9", 262.793, 15.965],
  ["M9", 277.193, 1.565],
  ["M9", 277.193, 15.965],
  ["M9", 269.993, 58.765],
  ["M9", 262.793, 51.565],
  ["M9", 262.793, 65.965],
  ["M9", 277.193, 51.565],
  ["M9", 277.193, 65.965],
  ["M9", 269.993, 108.765],
  ["M9", 262.793, 101.565],
  ["M9", 262.793, 115.965],
  ["M9", 277.193, 101.565],
  ["M9", 277.193, 115.965],
  ["M9", 269.993, 158.765],
  ["M9", 262.793, 151.565],
  ["M9", 262.793, 165.965],
  ["M9", 277.193, 151.565],
  ["M9", 277.193, 165.965],
  ["M9", 269.993, 208.765],
  ["M9", 262.793, 201.565],
  ["M9", 262.793, 215.965],
  ["M9", 277.193, 201.565],
  ["M9", 277.193, 215.965],
  ["M9", 269.993, 258.765],
  ["M9", 262.793, 251.565],
  ["M9", 262.793, 265.965],
  ["M9", 277.193, 251.565],
  ["M9", 277.193, 265.965],
  ["M9", 269.993, 308.765],
  ["M9", 262.793, 301.565],
  ["M9", 262.793, 315.965],
  ["M9", 277.193, 301.565],
  ["M9", 277.193, 315.965],
  ["M9", 269.993, 358.765],
  ["M9", 262.793, 351.565],
  ["M9", 262.793, 365.965],
  ["M9", 277.193, 351.565],
  ["M9", 277.193, 365.965],
  ["M9", 269.993, 408.765],
  ["M9", 262.793, 401.565],
  ["M9", 262.793, 415.965],
  ["M9", 277.193, 401.565],
  ["M9", 277.193, 415.965],
  ["M9", 319.993, 8.765],
  ["M9", 312.793, 1.565],
  ["M9", 312.793, 15.965],
  ["M9", 327.193, 1.565],
  ["M9", 327.193, 15.965],
  ["M9", 319.993, 58.765],
  ["M9", 312.793, 51.565],
  ["M9", 312.793, 65.965],
  ["M9", 327.193, 51.565],
  ["M9", 327.193, 65.965],
  ["M9", 319.993, 108.765],
  ["M9", 312.793, 101.565],
  ["M9", 312.793, 115.965],
  ["M9", 327.193, 101.565],
  ["M9", 327.193, 115.965],
  ["M9", 319.993, 158.765],
  ["M9", 312.793, 151.565],
  ["M9", 312.793, 165.965],
  ["M9", 327.193, 151.565],
  ["M9", 327.193, 165.965],
  ["M9", 319.993, 208.765],
  ["M9", 312.793, 201.565],
  ["M9", 312.793, 215.965],
  ["M9", 327.193, 201.565],
  ["M9", 327.193, 215.965],
  ["M9", 319.993, 258.765],
  ["M9", 312.793, 251.565],
  ["M9", 312.793, 265.965],
  ["M9", 327.193, 251.565],
  ["M9", 327.193, 265.965],
  ["M9", 319.993, 308.765],
  ["M9", 312.793, 301.565],
  ["M9", 312.793, 315.965],
  ["M9", 327.193, 301.565],
  ["M9", 327.193, 315.965],
  ["M9", 319.993, 358.765],
  ["M9", 312.793, 351.565],
  ["M9", 312.793, 365.965],
  ["M9", 327.193, 351.565],
  ["M9", 327.193, 365.965],
  ["M9", 319.993, 408.765],
  ["M9", 312.793, 401.565],
  ["M9", 312.793, 415.965],
  ["M9", 327.193, 401.565],
  ["M9", 327.193, 415.965],
]
sources.VSS = [
  ["M9", 44.993, 33.765],
  ["M9", 37.793, 26.565],
  ["M9", 37.793, 40.965],
  ["M9", 52.193, 26.565],
  ["M9", 52.193, 40.965],
  ["M9", 44.993, 83.765],
  ["M9", 37.793, 76.565],
  ["M9", 37.793, 90.965],
  ["M9", 52.193, 76.565],
  ["M9", 52.193, 90.965],
  ["M9", 44.993, 133.765],
  ["M9", 37.793, 126.565],
  ["M9", 37.793, 140.965],
  ["M9", 52.193, 126.565],
  ["M9", 52.193, 140.965],
  ["M9", 44.993, 183.765],
  ["M9", 37.793, 176.565],
  ["M9", 37.793, 190.965],
  ["M9", 52.193, 176.565],
  ["M9", 52.193, 190.965],
  ["M9", 44.993, 233.765],
  ["M9", 37.793, 226.565],
  ["M9", 37.793, 240.965],
  ["M9", 52.193, 226.565],
  ["M9", 52.193, 240.965],
  ["M9", 44.993, 283.765],
  ["M9", 37.793, 276.565],
  ["M9", 37.793, 290.965],
  ["M9", 52.193, 276.565],
  ["M9", 52.193, 290.965],
  ["M9", 44.993, 333.765],
  ["M9", 37.793, 326.565],
  ["M9", 37.793, 340.965],
  ["M9", 52.193, 326.565],
  ["M9", 52.193, 340.965],
  ["M9", 44.993, 383.765],
  ["M9", 37.793, 376.565],
  ["M9", 37.793, 390.965],
  ["M9", 52.193, 376.565],
  ["M9", 52.193, 390.965],
  ["M9", 44.993, 433.765],
  ["M9", 37.793, 426.565],
  ["M9", 37.793, 440.965],
  ["M9", 52.193, 426.565],
  ["M9", 52.193, 440.965],
  ["M9", 94.993, 33.765],
  ["M9", 87.793, 26.565],
  ["M9", 87.793, 40.965],
  ["M9", 102.193, 26.565],
  ["M9", 102.193, 40.965],
  ["M9", 94.993, 83.765],
  ["M9", 87.793, 76.565],
  ["M9", 87.793, 90.965],
  ["M9", 102.193, 76.565],
  ["M9", 102.193, 90.965],
  ["M9", 94.993, 133.765],
  ["M9", 87.793, 126.565],
  ["M9", 87.793, 140.965],
  ["M9", 102.193, 126.565],
  ["M9", 102.193, 140.965],
  ["M9", 94.993, 183.765],
  ["M9", 87.793, 176.565],
  ["M9", 87.793, 190.965],
  ["M9", 102.193, 176.565],
  ["M9", 102.193, 190.965],
  ["M9", 94.993, 233.765],
  ["M9", 87.793, 226.565],
  ["M9", 87.793, 240.965],
  ["M9", 102.193, 226.565],
  ["M9", 102.193, 240.965],
  ["M9", 94.993, 283.765],
  ["M9", 87.793, 276.565],
  ["M9", 87.793, 290.965],
  ["M9", 102.193, 276.565],
  ["M9", 102.193, 290.965],
  ["M9", 94.993, 333.765],
  ["M9", 87.793, 326.565],
  ["M9", 87.793, 340.965],
  ["M9", 102.193, 326.565],
  ["M9", 102.193, 340.965],
  ["M9", 94.993, 383.765],
  ["M9", 87.793, 376.565],
  ["M9", 87.793, 390.965],
  ["M9", 102.193, 376.565],
  ["M9", 102.193, 390.965],
  ["M9", 94.993, 433.765],
  ["M9", 87.793, 426.565],
  ["M9", 87.793, 440.965],
  ["M9", 102.193, 426.565],
  ["M9", 102.193, 440.965],
  ["M9", 144.993, 33.765],
  ["M9", 137.793, 26.565],
  ["M9", 137.793, 40.965],
  ["M9", 152.193, 26.565],
  ["M9", 152.193, 40.965],
  ["M9", 144.993, 83.765],
  ["M9", 137.793, 76.565],
  ["M9", 137.793, 90.965],
  ["M9", 152.193, 76.565],
  ["M9", 152.193, 90.965],
  ["M9", 144.993, 133.765],
  ["M9", 137.793, 126.565],
  ["M9", 137.793, 140.965],
  ["M9", 152.193, 126.565],
  ["M9", 152.193, 140.965],
  ["M9", 144.993, 183.765],
  ["M9", 137.793, 176.565],
  ["M9", 137.793, 190.965],
  ["M9", 152.193, 176.565],
  ["M9", 152.193, 190.965],
  ["M9", 144.993, 233.765],
  ["M9", 137.793, 226.565],
  ["M9", 137.793, 240.965],
  ["M9", 152.193, 226.565],
  ["M9", 152.193, 240.965],
  ["M9", 144.993, 283.765],
  ["M9", 137.793, 276.565],
  ["M9", 137.793, 290.965],
  ["M9", 152.193, 276.565],
  ["M9", 152.193, 290.965],
  ["M9", 144.993, 333.765],
  ["M9", 137.793, 326.565],
  ["M9", 137.793, 340.965],
  ["M9", 152.193, 326.565],
  ["M9", 152.193, 340.965],
  ["M9", 144.993, 383.765],
  ["M9", 137.793, 376.565],
  ["M9", 137.793, 390.965],
  ["M9", 152.193, 376.565],
  ["M9", 152.193, 390.965],
  ["M9", 144.993, 433.765],
  ["M9", 137.793, 426.565],
  ["M9", 137.793, 440.965],
  ["M9", 152.193, 426.565],
  ["M9", 152.193, 440.965],
  ["M9", 194.993, 33.765],
  ["M9", 187.793, 26.565],
  ["M9", 187.793, 40.965],
  ["M9", 202.193, 26.565],
  ["M9", 202.193, 40.965],
  ["M9", 194.993, 83.765],
  ["M9", 187.793, 76.565],
  ["M9", 187.793, 90.965],
  ["M9", 202.193, 76.565],
  ["M9", 202.193, 90.965],
  ["M9", 194.993, 133.765],
  ["M9", 187.793, 126.565],
  ["M9", 187.793, 140.965],
  ["M9", 202.193, 126.565],
  ["M9", 202.193, 140.965],
  ["M9", 194.993, 183.765],
  ["M9", 187.793, 176.565],
  ["M9", 187.793, 190.965],
  ["M9", 202.193, 176.565],
  ["M9", 202.193, 190.965],
  ["M9", 194.993, 233.765],
  ["M9", 187.793, 226.565],
  ["M9", 187.793, 240.965],
  ["M9", 202.193, 226.565],
  ["M9", 202.193, 240.965],
  ["M9", 194.993, 283.765],
  ["M9", 187.793, 276.565],
  ["M9", 187.793, 290.965],
  ["M9", 202.193, 276.565],
  ["M9", 202.193, 290.965],
  ["M9", 194.993, 333.765],
  ["M9", 187.793, 326.565],
  ["M9", 187.793, 340.965],
  ["M9", 202.193, 326.565],
  ["M9", 202.193, 340.965],
  ["M9", 194.993, 383.765],
  ["M9", 187.793, 376.565],
  ["M9", 187.793, 390.965],
  ["M9", 202.193, 376.565],
  ["M9", 202.193, 390.965],
  ["M9", 194.993, 433.765],
  ["M9", 187.793, 426.565],
  ["M9", 187.793, 440.965],
  ["M9", 202.193, 426.565],
  ["M9", 202.193, 440.965],
  ["M9", 244.993, 33.765],
  ["M9", 237.793, 26.565],
  ["M9", 237.793, 40.965],
  ["M9", 252.193, 26.565],
  ["M9", 252.193, 40.965],
  ["M9", 244.993, 83.765],
  ["M9", 237.793, 76.565],
  ["M9", 237.793, 90.965],
  ["M9", 252.193, 76.565],
  ["M9", 252.193, 90.965],
  ["M9", 244.993, 133.765],
  ["M9", 237.793, 126.565],
  ["M9", 237.793, 140.965],
  ["M9", 252.193, 126.565],
  ["M9", 252.193, 140.965],
  ["M9", 244.993, 183.765],
  ["M9", 237.793, 176.565],
  ["M9", 237.793, 190.965],
  ["M9", 252.193, 176.565],
  ["M9", 252.193, 190.965],
  ["M9", 244.993, 233.765],
  ["M9", 237.793, 226.565],
  ["M9", 237.793, 240.965],
  ["M9", 252.193, 226.565],
  ["M9", 252.193, 240.965],
  ["M9", 244.993, 283.765],
  ["M9", 237.793, 276.565],
  ["M9", 237.793, 290.965],
  ["M9", 252.193, 276.565],
  ["M9", 252.193, 290.965],
  ["M9", 244.993, 333.765],
  ["M9", 237.793, 326.565],
  ["M9", 237.793, 340.965],
  ["M9", 252.193, 326.565],
  ["M9", 252.193, 340.965],
  ["M9", 244.993, 383.765],
  ["M9", 237.793, 376.565],
  ["M9", 237.793, 390.965],
  ["M9", 252.193, 376.565],
  ["M9", 252.193, 390.965],
  ["M9", 244.993, 433.765],
  ["M9", 237.793, 426.565],
  ["M9", 237.793, 440.965],
  ["M9", 252.193, 426.565],
  ["M9", 252.193, 440.965],
  ["M9", 294.993, 33.765],
  ["M9", 287.793, 26.565],
  ["M9", 287.793, 40.965],
  ["M9", 302.193, 26.565],
  ["M9", 302.193, 40.965],
  ["M9", 294.993, 83.765],
  ["M9", 287.793, 76.565],
  ["M9", 287.793, 90.965],
  ["M9", 302.193, 76.565],
  ["M9", 302.193, 90.965],
  ["M9", 294.993, 133.765],
  ["M9", 287.793, 126.565],
  ["M9", 287.793, 140.965],
  ["M9", 302.193, 126.565],
  ["M9", 302.193, 140.965],
  ["M9", 294.993, 183.765],
  ["M9", 287.793, 176.565],
  ["M9", 287.793, 190.965],
  ["M9", 302.193, 176.565],
  ["M9", 302.193, 190.965],
  ["M9", 294.993, 233.765],
  ["M9", 287.793, 226.565],
  ["M9", 287.793, 240.965],
  ["M9", 302.193, 226.565],
  ["M9", 302.193, 240.965],
  ["M9", 294.993, 283.765],
  ["M9", 287.793, 276.565],
  ["M9", 287.793, 290.965],
  ["M9", 302.193, 276.565],
  ["M9", 302.193, 290.965],
  ["M9", 294.993, 333.765],
  ["M9", 287.793, 326.565],
  ["M9", 287.793, 340.965],
  ["M9", 302.193, 326.565],
  ["M9", 302.193, 340.965],
  ["M9", 294.993, 383.765],
  ["M9", 287.793, 376.565],
  ["M9", 287.793, 390.965],
  ["M9", 302.193, 376.565],
  ["M9", 302.193, 390.965],
  ["M9", 294.993, 433.765],
  ["M9", 287.793, 426.565],
  ["M9", 287.793, 440.965],
  ["M9", 302.193, 426.565],
  ["M9", 302.193, 440.965],
  ["M9", 344.993, 33.765],
  ["M9", 337.793, 26.565],
  ["M9", 337.793, 40.965],
  ["M9", 352.193, 26.565],
  ["M9", 352.193, 40.965],
  ["M9", 344.993, 83.765],
  ["M9", 337.793, 76.565],
  ["M9", 337.793, 90.965],
  ["M9", 352.193, 76.565],
  ["M9", 352.193, 90.965],
  ["M9", 344.993, 133.765],
  ["M9", 337.793, 126.565],
  ["M9", 337.793, 140.965],
  ["M9", 352.193, 126.565],
  ["M9", 352.193, 140.965],
  ["M9", 344.993, 183.765],
  ["M9", 337.793, 176.565],
  ["M9", 337.793, 190.965],
  ["M9", 352.193, 176.565],
  ["M9", 352.193, 190.965],
  ["M9", 344.993, 233.765],
  ["M9", 337.793, 226.565],
  ["M9", 337.793, 240.965],
  ["M9", 352.193, 226.565],
  ["M9", 352.193, 240.965],
  ["M9", 344.993, 283.765],
  ["M9", 337.793, 276.565],
  ["M9", 337.793, 290.965],
  ["M9", 352.193, 276.565],
  ["M9", 352.193, 290.965],
  ["M9", 344.993, 333.765],
  ["M9", 337.793, 326.565],
  ["M9", 337.793, 340.965],
  ["M9", 352.193, 326.565],
  ["M9", 352.193, 340.965],
  ["M9", 344.993, 383.765],
  ["M9", 337.793, 376.565],
  ["M9", 337.793, 390.965],
  ["M9", 352.193, 376.565],
  ["M9", 352.193, 390.965],
  ["M9", 344.993, 433.765],
  ["M9", 337.793, 426.565],
  ["M9", 337.793, 440.965],
  ["M9", 352.193, 426.565],
  ["M9", 352.193, 440.965],
]
