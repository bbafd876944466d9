# SUPPLY BUMPS OF THE SIX-ENGINE DERIVATIVE'S 292.032 x 59.4 um OUTLINE
# Written by scripts/power_sources.py from the derivative's M9 straps (make gds REVISION=e6,
# build/e6/final/power_sources.toml): each rail's bumps on a 50 um grid, the two grids half a
# pitch apart, VDD rows 8 and 58 um and VSS 33 um from the south edge, points every 2 um along
# each M9 strap under a bump's 20 um footprint. The VDD row at 58 um overhangs the die's north
# edge, and the VSS bump at x = 300 um lies off the die, so the east end is fed from x = 250 um.
[power]
sources.VDD = [["M9", 20.540, 0.531], ["M9", 20.540, 2.531], ["M9", 20.540, 4.531], ["M9", 20.540, 6.531], ["M9", 20.540, 8.531], ["M9", 20.540, 10.531], ["M9", 20.540, 12.531], ["M9", 20.540, 14.531], ["M9", 20.540, 16.531], ["M9", 20.540, 48.000], ["M9", 20.540, 50.000], ["M9", 20.540, 52.000], ["M9", 20.540, 54.000], ["M9", 20.540, 56.000], ["M9", 20.540, 58.000], ["M9", 26.540, 0.531], ["M9", 26.540, 2.531], ["M9", 26.540, 4.531], ["M9", 26.540, 6.531], ["M9", 26.540, 8.531], ["M9", 26.540, 10.531], ["M9", 26.540, 12.531], ["M9", 26.540, 14.531], ["M9", 26.540, 16.531], ["M9", 26.540, 48.000], ["M9", 26.540, 50.000], ["M9", 26.540, 52.000], ["M9", 26.540, 54.000], ["M9", 26.540, 56.000], ["M9", 26.540, 58.000], ["M9", 32.540, 0.531], ["M9", 32.540, 2.531], ["M9", 32.540, 4.531], ["M9", 32.540, 6.531], ["M9", 32.540, 8.531], ["M9", 32.540, 10.531], ["M9", 32.540, 12.531], ["M9", 32.540, 14.531], ["M9", 32.540, 16.531], ["M9", 32.540, 48.000], ["M9", 32.540, 50.000], ["M9", 32.540, 52.000], ["M9", 32.540, 54.000], ["M9", 32.540, 56.000], ["M9", 32.540, 58.000], ["M9", 68.540, 0.531], ["M9", 68.540, 2.531], ["M9", 68.540, 4.531], ["M9", 68.540, 6.531], ["M9", 68.540, 8.531], ["M9", 68.540, 10.531], ["M9", 68.540, 12.531], ["M9", 68.540, 14.531], ["M9", 68.540, 16.531], ["M9", 68.540, 48.000], ["M9", 68.540, 50.000], ["M9", 68.540, 52.000], ["M9", 68.540, 54.000], ["M9", 68.540, 56.000], ["M9", 68.540, 58.000], ["M9", 74.540, 0.531], ["M9", 74.540, 2.531], ["M9", 74.540, 4.531], ["M9", 74.540, 6.531], ["M9", 74.540, 8.531], ["M9", 74.540, 10.531], ["M9", 74.540, 12.531], ["M9", 74.540, 14.531], ["M9", 74.540, 16.531], ["M9", 74.540, 48.000], ["M9", 74.540, 50.000], ["M9", 74.540, 52.000], ["M9", 74.540, 54.000], ["M9", 74.540, 56.000], ["M9", 74.540, 58.000], ["M9", 80.540, 0.531], ["M9", 80.540, 2.531], ["M9", 80.540, 4.531], ["M9", 80.540, 6.531], ["M9", 80.540, 8.531], ["M9", 80.540, 10.531], ["M9", 80.540, 12.531], ["M9", 80.540, 14.531], ["M9", 80.540, 16.531], ["M9", 80.540, 48.000], ["M9", 80.540, 50.000], ["M9", 80.540, 52.000], ["M9", 80.540, 54.000], ["M9", 80.540, 56.000], ["M9", 80.540, 58.000], ["M9", 116.540, 0.531], ["M9", 116.540, 2.531], ["M9", 116.540, 4.531], ["M9", 116.540, 6.531], ["M9", 116.540, 8.531], ["M9", 116.540, 10.531], ["M9", 116.540, 12.531], ["M9", 116.540, 14.531], ["M9", 116.540, 16.531], ["M9", 116.540, 48.000], ["M9", 116.540, 50.000], ["M9", 116.540, 52.000], ["M9", 116.540, 54.000], ["M9", 116.540, 56.000], ["M9", 116.540, 58.000], ["M9", 122.540, 0.531], ["M9", 122.540, 2.531], ["M9", 122.540, 4.531], ["M9", 122.540, 6.531], ["M9", 122.540, 8.531], ["M9", 122.540, 10.531], ["M9", 122.540, 12.531], ["M9", 122.540, 14.531], ["M9", 122.540, 16.531], ["M9", 122.540, 48.000], ["M9", 122.540, 50.000], ["M9", 122.540, 52.000], ["M9", 122.540, 54.000], ["M9", 122.540, 56.000], ["M9", 122.540, 58.000], ["M9", 128.540, 0.531], ["M9", 128.540, 2.531], ["M9", 128.540, 4.531], ["M9", 128.540, 6.531], ["M9", 128.540, 8.531], ["M9", 128.540, 10.531], ["M9", 128.540, 12.531], ["M9", 128.540, 14.531], ["M9", 128.540, 16.531], ["M9", 128.540, 48.000], ["M9", 128.540, 50.000], ["M9", 128.540, 52.000], ["M9", 128.540, 54.000], ["M9", 128.540, 56.000], ["M9", 128.540, 58.000], ["M9", 134.540, 0.531], ["M9", 134.540, 2.531], ["M9", 134.540, 4.531], ["M9", 134.540, 6.531], ["M9", 134.540, 8.531], ["M9", 134.540, 10.531], ["M9", 134.540, 12.531], ["M9", 134.540, 14.531], ["M9", 134.540, 16.531], ["M9", 134.540, 48.000], ["M9", 134.540, 50.000], ["M9", 134.540, 52.000], ["M9", 134.540, 54.000], ["M9", 134.540, 56.000], ["M9", 134.540, 58.000], ["M9", 170.540, 0.531], ["M9", 170.540, 2.531], ["M9", 170.540, 4.531], ["M9", 170.540, 6.531], ["M9", 170.540, 8.531], ["M9", 170.540, 10.531], ["M9", 170.540, 12.531], ["M9", 170.540, 14.531], ["M9", 170.540, 16.531], ["M9", 170.540, 48.000], ["M9", 170.540, 50.000], ["M9", 170.540, 52.000], ["M9", 170.540, 54.000], ["M9", 170.540, 56.000], ["M9", 170.540, 58.000], ["M9", 176.540, 0.531], ["M9", 176.540, 2.531], ["M9", 176.540, 4.531], ["M9", 176.540, 6.531], ["M9", 176.540, 8.531], ["M9", 176.540, 10.531], ["M9", 176.540, 12.531], ["M9", 176.540, 14.531], ["M9", 176.540, 16.531], ["M9", 176.540, 48.000], ["M9", 176.540, 50.000], ["M9", 176.540, 52.000], ["M9", 176.540, 54.000], ["M9", 176.540, 56.000], ["M9", 176.540, 58.000], ["M9", 182.540, 0.531], ["M9", 182.540, 2.531], ["M9", 182.540, 4.531], ["M9", 182.540, 6.531], ["M9", 182.540, 8.531], ["M9", 182.540, 10.531], ["M9", 182.540, 12.531], ["M9", 182.540, 14.531], ["M9", 182.540, 16.531], ["M9", 182.540, 48.000], ["M9", 182.540, 50.000], ["M9", 182.540, 52.000], ["M9", 182.540, 54.000], ["M9", 182.540, 56.000], ["M9", 182.540, 58.000], ["M9", 218.540, 0.531], ["M9", 218.540, 2.531], ["M9", 218.540, 4.531], ["M9", 218.540, 6.531], ["M9", 218.540, 8.531], ["M9", 218.540, 10.531], ["M9", 218.540, 12.531], ["M9", 218.540, 14.531], ["M9", 218.540, 16.531], ["M9", 218.540, 48.000], ["M9", 218.540, 50.000], ["M9", 218.540, 52.000], ["M9", 218.540, 54.000], ["M9", 218.540, 56.000], ["M9", 218.540, 58.000], ["M9", 224.540, 0.531], ["M9", 224.540, 2.531], ["M9", 224.540, 4.531], ["M9", 224.540, 6.531], ["M9", 224.540, 8.531], ["M9", 224.540, 10.531], ["M9", 224.540, 12.531], ["M9", 224.540, 14.531], ["M9", 224.540, 16.531], ["M9", 224.540, 48.000], ["M9", 224.540, 50.000], ["M9", 224.540, 52.000], ["M9", 224.540, 54.000], ["M9", 224.540, 56.000], ["M9", 224.540, 58.000], ["M9", 230.540, 0.531], ["M9", 230.540, 2.531], ["M9", 230.540, 4.531], ["M9", 230.540, 6.531], ["M9", 230.540, 8.531], ["M9", 230.540, 10.531], ["M9", 230.540, 12.531], ["M9", 230.540, 14.531], ["M9", 230.540, 16.531], ["M9", 230.540, 48.000], ["M9", 230.540, 50.000], ["M9", 230.540, 52.000], ["M9", 230.540, 54.000], ["M9", 230.540, 56.000], ["M9", 230.540, 58.000], ["M9", 266.540, 0.531], ["M9", 266.540, 2.531], ["M9", 266.540, 4.531], ["M9", 266.540, 6.531], ["M9", 266.540, 8.531], ["M9", 266.540, 10.531], ["M9", 266.540, 12.531], ["M9", 266.540, 14.531], ["M9", 266.540, 16.531], ["M9", 266.540, 48.000], ["M9", 266.540, 50.000], ["M9", 266.540, 52.000], ["M9", 266.540, 54.000], ["M9", 266.540, 56.000], ["M9", 266.540, 58.000], ["M9", 272.540, 0.531], ["M9", 272.540, 2.531], ["M9", 272.540, 4.531], ["M9", 272.540, 6.531], ["M9", 272.540, 8.531], ["M9", 272.540, 10.531], ["M9", 272.540, 12.531], ["M9", 272.540, 14.531], ["M9", 272.540, 16.531], ["M9", 272.540, 48.000], ["M9", 272.540, 50.000], ["M9", 272.540, 52.000], ["M9", 272.540, 54.000], ["M9", 272.540, 56.000], ["M9", 272.540, 58.000], ["M9", 278.540, 0.531], ["M9", 278.540, 2.531], ["M9", 278.540, 4.531], ["M9", 278.540, 6.531], ["M9", 278.540, 8.531], ["M9", 278.540, 10.531], ["M9", 278.540, 12.531], ["M9", 278.540, 14.531], ["M9", 278.540, 16.531], ["M9", 278.540, 48.000], ["M9", 278.540, 50.000], ["M9", 278.540, 52.000], ["M9", 278.540, 54.000], ["M9", 278.540, 56.000], ["M9", 278.540, 58.000], ["M9", 284.540, 0.531], ["M9", 284.540, 2.531], ["M9", 284.540, 4.531], ["M9", 284.540, 6.531], ["M9", 284.540, 8.531], ["M9", 284.540, 10.531], ["M9", 284.540, 12.531], ["M9", 284.540, 14.531], ["M9", 284.540, 16.531], ["M9", 284.540, 48.000], ["M9", 284.540, 50.000], ["M9", 284.540, 52.000], ["M9", 284.540, 54.000], ["M9", 284.540, 56.000], ["M9", 284.540, 58.000]]
sources.VSS = [["M9", 5.540, 23.000], ["M9", 5.540, 25.000], ["M9", 5.540, 27.000], ["M9", 5.540, 29.000], ["M9", 5.540, 31.000], ["M9", 5.540, 33.000], ["M9", 5.540, 35.000], ["M9", 5.540, 37.000], ["M9", 5.540, 39.000], ["M9", 5.540, 41.000], ["M9", 5.540, 43.000], ["M9", 41.540, 23.000], ["M9", 41.540, 25.000], ["M9", 41.540, 27.000], ["M9", 41.540, 29.000], ["M9", 41.540, 31.000], ["M9", 41.540, 33.000], ["M9", 41.540, 35.000], ["M9", 41.540, 37.000], ["M9", 41.540, 39.000], ["M9", 41.540, 41.000], ["M9", 41.540, 43.000], ["M9", 47.540, 23.000], ["M9", 47.540, 25.000], ["M9", 47.540, 27.000], ["M9", 47.540, 29.000], ["M9", 47.540, 31.000], ["M9", 47.540, 33.000], ["M9", 47.540, 35.000], ["M9", 47.540, 37.000], ["M9", 47.540, 39.000], ["M9", 47.540, 41.000], ["M9", 47.540, 43.000], ["M9", 53.540, 23.000], ["M9", 53.540, 25.000], ["M9", 53.540, 27.000], ["M9", 53.540, 29.000], ["M9", 53.540, 31.000], ["M9", 53.540, 33.000], ["M9", 53.540, 35.000], ["M9", 53.540, 37.000], ["M9", 53.540, 39.000], ["M9", 53.540, 41.000], ["M9", 53.540, 43.000], ["M9", 59.540, 23.000], ["M9", 59.540, 25.000], ["M9", 59.540, 27.000], ["M9", 59.540, 29.000], ["M9", 59.540, 31.000], ["M9", 59.540, 33.000], ["M9", 59.540, 35.000], ["M9", 59.540, 37.000], ["M9", 59.540, 39.000], ["M9", 59.540, 41.000], ["M9", 59.540, 43.000], ["M9", 95.540, 23.000], ["M9", 95.540, 25.000], ["M9", 95.540, 27.000], ["M9", 95.540, 29.000], ["M9", 95.540, 31.000], ["M9", 95.540, 33.000], ["M9", 95.540, 35.000], ["M9", 95.540, 37.000], ["M9", 95.540, 39.000], ["M9", 95.540, 41.000], ["M9", 95.540, 43.000], ["M9", 101.540, 23.000], ["M9", 101.540, 25.000], ["M9", 101.540, 27.000], ["M9", 101.540, 29.000], ["M9", 101.540, 31.000], ["M9", 101.540, 33.000], ["M9", 101.540, 35.000], ["M9", 101.540, 37.000], ["M9", 101.540, 39.000], ["M9", 101.540, 41.000], ["M9", 101.540, 43.000], ["M9", 107.540, 23.000], ["M9", 107.540, 25.000], ["M9", 107.540, 27.000], ["M9", 107.540, 29.000], ["M9", 107.540, 31.000], ["M9", 107.540, 33.000], ["M9", 107.540, 35.000], ["M9", 107.540, 37.000], ["M9", 107.540, 39.000], ["M9", 107.540, 41.000], ["M9", 107.540, 43.000], ["M9", 143.540, 23.000], ["M9", 143.540, 25.000], ["M9", 143.540, 27.000], ["M9", 143.540, 29.000], ["M9", 143.540, 31.000], ["M9", 143.540, 33.000], ["M9", 143.540, 35.000], ["M9", 143.540, 37.000], ["M9", 143.540, 39.000], ["M9", 143.540, 41.000], ["M9", 143.540, 43.000], ["M9", 149.540, 23.000], ["M9", 149.540, 25.000], ["M9", 149.540, 27.000], ["M9", 149.540, 29.000], ["M9", 149.540, 31.000], ["M9", 149.540, 33.000], ["M9", 149.540, 35.000], ["M9", 149.540, 37.000], ["M9", 149.540, 39.000], ["M9", 149.540, 41.000], ["M9", 149.540, 43.000], ["M9", 155.540, 23.000], ["M9", 155.540, 25.000], ["M9", 155.540, 27.000], ["M9", 155.540, 29.000], ["M9", 155.540, 31.000], ["M9", 155.540, 33.000], ["M9", 155.540, 35.000], ["M9", 155.540, 37.000], ["M9", 155.540, 39.000], ["M9", 155.540, 41.000], ["M9", 155.540, 43.000], ["M9", 191.540, 23.000], ["M9", 191.540, 25.000], ["M9", 191.540, 27.000], ["M9", 191.540, 29.000], ["M9", 191.540, 31.000], ["M9", 191.540, 33.000], ["M9", 191.540, 35.000], ["M9", 191.540, 37.000], ["M9", 191.540, 39.000], ["M9", 191.540, 41.000], ["M9", 191.540, 43.000], ["M9", 197.540, 23.000], ["M9", 197.540, 25.000], ["M9", 197.540, 27.000], ["M9", 197.540, 29.000], ["M9", 197.540, 31.000], ["M9", 197.540, 33.000], ["M9", 197.540, 35.000], ["M9", 197.540, 37.000], ["M9", 197.540, 39.000], ["M9", 197.540, 41.000], ["M9", 197.540, 43.000], ["M9", 203.540, 23.000], ["M9", 203.540, 25.000], ["M9", 203.540, 27.000], ["M9", 203.540, 29.000], ["M9", 203.540, 31.000], ["M9", 203.540, 33.000], ["M9", 203.540, 35.000], ["M9", 203.540, 37.000], ["M9", 203.540, 39.000], ["M9", 203.540, 41.000], ["M9", 203.540, 43.000], ["M9", 209.540, 23.000], ["M9", 209.540, 25.000], ["M9", 209.540, 27.000], ["M9", 209.540, 29.000], ["M9", 209.540, 31.000], ["M9", 209.540, 33.000], ["M9", 209.540, 35.000], ["M9", 209.540, 37.000], ["M9", 209.540, 39.000], ["M9", 209.540, 41.000], ["M9", 209.540, 43.000], ["M9", 245.540, 23.000], ["M9", 245.540, 25.000], ["M9", 245.540, 27.000], ["M9", 245.540, 29.000], ["M9", 245.540, 31.000], ["M9", 245.540, 33.000], ["M9", 245.540, 35.000], ["M9", 245.540, 37.000], ["M9", 245.540, 39.000], ["M9", 245.540, 41.000], ["M9", 245.540, 43.000], ["M9", 251.540, 23.000], ["M9", 251.540, 25.000], ["M9", 251.540, 27.000], ["M9", 251.540, 29.000], ["M9", 251.540, 31.000], ["M9", 251.540, 33.000], ["M9", 251.540, 35.000], ["M9", 251.540, 37.000], ["M9", 251.540, 39.000], ["M9", 251.540, 41.000], ["M9", 251.540, 43.000], ["M9", 257.540, 23.000], ["M9", 257.540, 25.000], ["M9", 257.540, 27.000], ["M9", 257.540, 29.000], ["M9", 257.540, 31.000], ["M9", 257.540, 33.000], ["M9", 257.540, 35.000], ["M9", 257.540, 37.000], ["M9", 257.540, 39.000], ["M9", 257.540, 41.000], ["M9", 257.540, 43.000]]
