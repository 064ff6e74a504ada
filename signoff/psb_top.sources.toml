# Bump feed points of psb_top, written by scripts/bump_sources.tcl from its power grid
[power]
sources.VDD = [
  ["M9", 26.740, 21.000],
  ["M9", 26.740, 25.000],
  ["M9", 26.740, 29.000],
  ["M9", 26.740, 33.000],
  ["M9", 80.740, 21.000],
  ["M9", 80.740, 25.000],
  ["M9", 80.740, 29.000],
  ["M9", 80.740, 33.000],
  ["M9", 69.940, 21.000],
  ["M9", 69.940, 25.000],
  ["M9", 69.940, 29.000],
  ["M9", 69.940, 33.000],
  ["M9", 134.740, 21.000],
  ["M9", 134.740, 25.000],
  ["M9", 134.740, 29.000],
  ["M9", 134.740, 33.000],
  ["M9", 123.940, 21.000],
  ["M9", 123.940, 25.000],
  ["M9", 123.940, 29.000],
  ["M9", 123.940, 33.000],
  ["M9", 177.940, 21.000],
  ["M9", 177.940, 25.000],
  ["M9", 177.940, 29.000],
  ["M9", 177.940, 33.000],
  ["M9", 231.940, 21.000],
  ["M9", 231.940, 25.000],
  ["M9", 231.940, 29.000],
  ["M9", 231.940, 33.000],
  ["M9", 221.140, 21.000],
  ["M9", 221.140, 25.000],
  ["M9", 221.140, 29.000],
  ["M9", 221.140, 33.000],
  ["M9", 275.140, 21.000],
  ["M9", 275.140, 25.000],
  ["M9", 275.140, 29.000],
  ["M9", 275.140, 33.000],
  ["M9", 329.140, 21.000],
  ["M9", 329.140, 25.000],
  ["M9", 329.140, 29.000],
  ["M9", 329.140, 33.000],
  ["M9", 383.140, 21.000],
  ["M9", 383.140, 25.000],
  ["M9", 383.140, 29.000],
  ["M9", 383.140, 33.000],
  ["M9", 372.340, 21.000],
  ["M9", 372.340, 25.000],
  ["M9", 372.340, 29.000],
  ["M9", 372.340, 33.000],
  ["M9", 426.340, 21.000],
  ["M9", 426.340, 25.000],
  ["M9", 426.340, 29.000],
  ["M9", 426.340, 33.000],
  ["M9", 480.340, 21.000],
  ["M9", 480.340, 25.000],
  ["M9", 480.340, 29.000],
  ["M9", 480.340, 33.000],
  ["M9", 469.540, 21.000],
  ["M9", 469.540, 25.000],
  ["M9", 469.540, 29.000],
  ["M9", 469.540, 33.000],
  ["M9", 534.340, 21.000],
  ["M9", 534.340, 25.000],
  ["M9", 534.340, 29.000],
  ["M9", 534.340, 33.000],
  ["M9", 523.540, 21.000],
  ["M9", 523.540, 25.000],
  ["M9", 523.540, 29.000],
  ["M9", 523.540, 33.000],
  ["M9", 577.540, 21.000],
  ["M9", 577.540, 25.000],
  ["M9", 577.540, 29.000],
  ["M9", 577.540, 33.000],
  ["M9", 26.740, 71.000],
  ["M9", 26.740, 75.000],
  ["M9", 26.740, 79.000],
  ["M9", 26.740, 83.000],
  ["M9", 80.740, 71.000],
  ["M9", 80.740, 75.000],
  ["M9", 80.740, 79.000],
  ["M9", 80.740, 83.000],
  ["M9", 69.940, 71.000],
  ["M9", 69.940, 75.000],
  ["M9", 69.940, 79.000],
  ["M9", 69.940, 83.000],
  ["M9", 134.740, 71.000],
  ["M9", 134.740, 75.000],
  ["M9", 134.740, 79.000],
  ["M9", 134.740, 83.000],
  ["M9", 123.940, 71.000],
  ["M9", 123.940, 75.000],
  ["M9", 123.940, 79.000],
  ["M9", 123.940, 83.000],
  ["M9", 177.940, 71.000],
  ["M9", 177.940, 75.000],
  ["M9", 177.940, 79.000],
  ["M9", 177.940, 83.000],
  ["M9", 231.940, 71.000],
  ["M9", 231.940, 75.000],
  ["M9", 231.940, 79.000],
  ["M9", 231.940, 83.000],
  ["M9", 221.140, 71.000],
  ["M9", 221.140, 75.000],
  ["M9", 221.140, 79.000],
  ["M9", 221.140, 83.000],
  ["M9", 275.140, 71.000],
  ["M9", 275.140, 75.000],
  ["M9", 275.140, 79.000],
  ["M9", 275.140, 83.000],
  ["M9", 329.140, 71.000],
  ["M9", 329.140, 75.000],
  ["M9", 329.140, 79.000],
  ["M9", 329.140, 83.000],
  ["M9", 383.140, 71.000],
  ["M9", 383.140, 75.000],
  ["M9", 383.140, 79.000],
  ["M9", 383.140, 83.000],
  ["M9", 372.340, 71.000],
  ["M9", 372.340, 75.000],
  ["M9", 372.340, 79.000],
  ["M9", 372.340, 83.000],
  ["M9", 426.340, 71.000],
  ["M9", 426.340, 75.000],
  ["M9", 426.340, 79.000],
  ["M9", 426.340, 83.000],
  ["M9", 480.340, 71.000],
  ["M9", 480.340, 75.000],
  ["M9", 480.340, 79.000],
  ["M9", 480.340, 83.000],
  ["M9", 469.540, 71.000],
  ["M9", 469.540, 75.000],
  ["M9", 469.540, 79.000],
  ["M9", 469.540, 83.000],
  ["M9", 534.340, 71.000],
  ["M9", 534.340, 75.000],
  ["M9", 534.340, 79.000],
  ["M9", 534.340, 83.000],
  ["M9", 523.540, 71.000],
  ["M9", 523.540, 75.000],
  ["M9", 523.540, 79.000],
  ["M9", 523.540, 83.000],
  ["M9", 577.540, 71.000],
  ["M9", 577.540, 75.000],
  ["M9", 577.540, 79.000],
  ["M9", 577.540, 83.000],
  ["M9", 26.740, 121.000],
  ["M9", 26.740, 125.000],
  ["M9", 26.740, 129.000],
  ["M9", 26.740, 133.000],
  ["M9", 80.740, 121.000],
  ["M9", 80.740, 125.000],
  ["M9", 80.740, 129.000],
  ["M9", 80.740, 133.000],
  ["M9", 69.940, 121.000],
  ["M9", 69.940, 125.000],
  ["M9", 69.940, 129.000],
  ["M9", 69.940, 133.000],
  ["M9", 134.740, 121.000],
  ["M9", 134.740, 125.000],
  ["M9", 134.740, 129.000],
  ["M9", 134.740, 133.000],
  ["M9", 123.940, 121.000],
  ["M9", 123.940, 125.000],
  ["M9", 123.940, 129.000],
  ["M9", 123.940, 133.000],
  ["M9", 177.940, 121.000],
  ["M9", 177.940, 125.000],
  ["M9", 177.940, 129.000],
  ["M9", 177.940, 133.000],
  ["M9", 231.940, 121.000],
  ["M9", 231.940, 125.000],
  ["M9", 231.940, 129.000],
  ["M9", 231.940, 133.000],
  ["M9", 221.140, 121.000],
  ["M9", 221.140, 125.000],
  ["M9", 221.140, 129.000],
  ["M9", 221.140, 133.000],
  ["M9", 275.140, 121.000],
  ["M9", 275.140, 125.000],
  ["M9", 275.140, 129.000],
  ["M9", 275.140, 133.000],
  ["M9", 329.140, 121.000],
  ["M9", 329.140, 125.000],
  ["M9", 329.140, 129.000],
  ["M9", 329.140, 133.000],
  ["M9", 383.140, 121.000],
  ["M9", 383.140, 125.000],
  ["M9", 383.140, 129.000],
  ["M9", 383.140, 133.000],
  ["M9", 372.340, 121.000],
  ["M9", 372.340, 125.000],
  ["M9", 372.340, 129.000],
  ["M9", 372.340, 133.000],
  ["M9", 426.340, 121.000],
  ["M9", 426.340, 125.000],
  ["M9", 426.340, 129.000],
  ["M9", 426.340, 133.000],
  ["M9", 480.340, 121.000],
  ["M9", 480.340, 125.000],
  ["M9", 480.340, 129.000],
  ["M9", 480.340, 133.000],
  ["M9", 469.540, 121.000],
  ["M9", 469.540, 125.000],
  ["M9", 469.540, 129.000],
  ["M9", 469.540, 133.000],
  ["M9", 534.340, 121.000],
  ["M9", 534.340, 125.000],
  ["M9", 534.340, 129.000],
  ["M9", 534.340, 133.000],
  ["M9", 523.540, 121.000],
  ["M9", 523.540, 125.000],
  ["M9", 523.540, 129.000],
  ["M9", 523.540, 133.000],
  ["M9", 577.540, 121.000],
  ["M9", 577.540, 125.000],
  ["M9", 577.540, 129.000],
  ["M9", 577.540, 133.000],
  ["M9", 26.740, 171.000],
  ["M9", 26.740, 175.000],
  ["M9", 26.740, 179.000],
  ["M9", 26.740, 183.000],
  ["M9", 80.740, 171.000],
  ["M9", 80.740, 175.000],
  ["M9", 80.740, 179.000],
  ["M9", 80.740, 183.000],
  ["M9", 69.940, 171.000],
  ["M9", 69.940, 175.000],
  ["M9", 69.940, 179.000],
  ["M9", 69.940, 183.000],
  ["M9", 134.740, 171.000],
  ["M9", 134.740, 175.000],
  ["M9", 134.740, 179.000],
  ["M9", 134.740, 183.000],
  ["M9", 123.940, 171.000],
  ["M9", 123.940, 175.000],
  ["M9", 123.940, 179.000],
  ["M9", 123.940, 183.000],
  ["M9", 177.940, 171.000],
  ["M9", 177.940, 175.000],
  ["M9", 177.940, 179.000],
  ["M9", 177.940, 183.000],
  ["M9", 231.940, 171.000],
  ["M9", 231.940, 175.000],
  ["M9", 231.940, 179.000],
  ["M9", 231.940, 183.000],
  ["M9", 221.140, 171.000],
  ["M9", 221.140, 175.000],
  ["M9", 221.140, 179.000],
  ["M9", 221.140, 183.000],
  ["M9", 275.140, 171.000],
  ["M9", 275.140, 175.000],
  ["M9", 275.140, 179.000],
  ["M9", 275.140, 183.000],
  ["M9", 329.140, 171.000],
  ["M9", 329.140, 175.000],
  ["M9", 329.140, 179.000],
  ["M9", 329.140, 183.000],
  ["M9", 383.140, 171.000],
  ["M9", 383.140, 175.000],
  ["M9", 383.140, 179.000],
  ["M9", 383.140, 183.000],
  ["M9", 372.340, 171.000],
  ["M9", 372.340, 175.000],
  ["M9", 372.340, 179.000],
  ["M9", 372.340, 183.000],
  ["M9", 426.340, 171.000],
  ["M9", 426.340, 175.000],
  ["M9", 426.340, 179.000],
  ["M9", 426.340, 183.000],
  ["M9", 480.340, 171.000],
  ["M9", 480.340, 175.000],
  ["M9", 480.340, 179.000],
  ["M9", 480.340, 183.000],
  ["M9", 469.540, 171.000],
  ["M9", 469.540, 175.000],
  ["M9", 469.540, 179.000],
  ["M9", 469.540, 183.000],
  ["M9", 534.340, 171.000],
  ["M9", 534.340, 175.000],
  ["M9", 534.340, 179.000],
  ["M9", 534.340, 183.000],
  ["M9", 523.540, 171.000],
  ["M9", 523.540, 175.000],
  ["M9", 523.540, 179.000],
  ["M9", 523.540, 183.000],
  ["M9", 577.540, 171.000],
  ["M9", 577.540, 175.000],
  ["M9", 577.540, 179.000],
  ["M9", 577.540, 183.000],
  ["M9", 26.740, 221.000],
  ["M9", 26.740, 225.000],
  ["M9", 26.740, 229.000],
  ["M9", 26.740, 233.000],
  ["M9", 80.740, 221.000],
  ["M9", 80.740, 225.000],
  ["M9", 80.740, 229.000],
  ["M9", 80.740, 233.000],
  ["M9", 69.940, 221.000],
  ["M9", 69.940, 225.000],
  ["M9", 69.940, 229.000],
  ["M9", 69.940, 233.000],
  ["M9", 134.740, 221.000],
  ["M9", 134.740, 225.000],
  ["M9", 134.740, 229.000],
  ["M9", 134.740, 233.000],
  ["M9", 123.940, 221.000],
  ["M9", 123.940, 225.000],
  ["M9", 123.940, 229.000],
  ["M9", 123.940, 233.000],
  ["M9", 177.940, 221.000],
  ["M9", 177.940, 225.000],
  ["M9", 177.940, 229.000],
  ["M9", 177.940, 233.000],
  ["M9", 231.940, 221.000],
  ["M9", 231.940, 225.000],
  ["M9", 231.940, 229.000],
  ["M9", 231.940, 233.000],
  ["M9", 221.140, 221.000],
  ["M9", 221.140, 225.000],
  ["M9", 221.140, 229.000],
  ["M9", 221.140, 233.000],
  ["M9", 275.140, 221.000],
  ["M9", 275.140, 225.000],
  ["M9", 275.140, 229.000],
  ["M9", 275.140, 233.000],
  ["M9", 329.140, 221.000],
  ["M9", 329.140, 225.000],
  ["M9", 329.140, 229.000],
  ["M9", 329.140, 233.000],
  ["M9", 383.140, 221.000],
  ["M9", 383.140, 225.000],
  ["M9", 383.140, 229.000],
  ["M9", 383.140, 233.000],
  ["M9", 372.340, 221.000],
  ["M9", 372.340, 225.000],
  ["M9", 372.340, 229.000],
  ["M9", 372.340, 233.000],
  ["M9", 426.340, 221.000],
  ["M9", 426.340, 225.000],
  ["M9", 426.340, 229.000],
  ["M9", 426.340, 233.000],
  ["M9", 480.340, 221.000],
  ["M9", 480.340, 225.000],
  ["M9", 480.340, 229.000],
  ["M9", 480.340, 233.000],
  ["M9", 469.540, 221.000],
  ["M9", 469.540, 225.000],
  ["M9", 469.540, 229.000],
  ["M9", 469.540, 233.000],
  ["M9", 534.340, 221.000],
  ["M9", 534.340, 225.000],
  ["M9", 534.340, 229.000],
  ["M9", 534.340, 233.000],
  ["M9", 523.540, 221.000],
  ["M9", 523.540, 225.000],
  ["M9", 523.540, 229.000],
  ["M9", 523.540, 233.000],
  ["M9", 577.540, 221.000],
  ["M9", 577.540, 225.000],
  ["M9", 577.540, 229.000],
  ["M9", 577.540, 233.000],
]
sources.VSS = [
  ["M9", 56.540, 21.000],
  ["M9", 56.540, 25.000],
  ["M9", 56.540, 29.000],
  ["M9", 56.540, 33.000],
  ["M9", 45.740, 21.000],
  ["M9", 45.740, 25.000],
  ["M9", 45.740, 29.000],
  ["M9", 45.740, 33.000],
  ["M9", 99.740, 21.000],
  ["M9", 99.740, 25.000],
  ["M9", 99.740, 29.000],
  ["M9", 99.740, 33.000],
  ["M9", 153.740, 21.000],
  ["M9", 153.740, 25.000],
  ["M9", 153.740, 29.000],
  ["M9", 153.740, 33.000],
  ["M9", 207.740, 21.000],
  ["M9", 207.740, 25.000],
  ["M9", 207.740, 29.000],
  ["M9", 207.740, 33.000],
  ["M9", 196.940, 21.000],
  ["M9", 196.940, 25.000],
  ["M9", 196.940, 29.000],
  ["M9", 196.940, 33.000],
  ["M9", 250.940, 21.000],
  ["M9", 250.940, 25.000],
  ["M9", 250.940, 29.000],
  ["M9", 250.940, 33.000],
  ["M9", 304.940, 21.000],
  ["M9", 304.940, 25.000],
  ["M9", 304.940, 29.000],
  ["M9", 304.940, 33.000],
  ["M9", 294.140, 21.000],
  ["M9", 294.140, 25.000],
  ["M9", 294.140, 29.000],
  ["M9", 294.140, 33.000],
  ["M9", 358.940, 21.000],
  ["M9", 358.940, 25.000],
  ["M9", 358.940, 29.000],
  ["M9", 358.940, 33.000],
  ["M9", 348.140, 21.000],
  ["M9", 348.140, 25.000],
  ["M9", 348.140, 29.000],
  ["M9", 348.140, 33.000],
  ["M9", 402.140, 21.000],
  ["M9", 402.140, 25.000],
  ["M9", 402.140, 29.000],
  ["M9", 402.140, 33.000],
  ["M9", 456.140, 21.000],
  ["M9", 456.140, 25.000],
  ["M9", 456.140, 29.000],
  ["M9", 456.140, 33.000],
  ["M9", 445.340, 21.000],
  ["M9", 445.340, 25.000],
  ["M9", 445.340, 29.000],
  ["M9", 445.340, 33.000],
  ["M9", 499.340, 21.000],
  ["M9", 499.340, 25.000],
  ["M9", 499.340, 29.000],
  ["M9", 499.340, 33.000],
  ["M9", 553.340, 21.000],
  ["M9", 553.340, 25.000],
  ["M9", 553.340, 29.000],
  ["M9", 553.340, 33.000],
  ["M9", 56.540, 71.000],
  ["M9", 56.540, 75.000],
  ["M9", 56.540, 79.000],
  ["M9", 56.540, 83.000],
  ["M9", 45.740, 71.000],
  ["M9", 45.740, 75.000],
  ["M9", 45.740, 79.000],
  ["M9", 45.740, 83.000],
  ["M9", 99.740, 71.000],
  ["M9", 99.740, 75.000],
  ["M9", 99.740, 79.000],
  ["M9", 99.740, 83.000],
  ["M9", 153.740, 71.000],
  ["M9", 153.740, 75.000],
  ["M9", 153.740, 79.000],
  ["M9", 153.740, 83.000],
  ["M9", 207.740, 71.000],
  ["M9", 207.740, 75.000],
  ["M9", 207.740, 79.000],
  ["M9", 207.740, 83.000],
  ["M9", 196.940, 71.000],
  ["M9", 196.940, 75.000],
  ["M9", 196.940, 79.000],
  ["M9", 196.940, 83.000],
  ["M9", 250.940, 71.000],
  ["M9", 250.940, 75.000],
  ["M9", 250.940, 79.000],
  ["M9", 250.940, 83.000],
  ["M9", 304.940, 71.000],
  ["M9", 304.940, 75.000],
  ["M9", 304.940, 79.000],
  ["M9", 304.940, 83.000],
  ["M9", 294.140, 71.000],
  ["M9", 294.140, 75.000],
  ["M9", 294.140, 79.000],
  ["M9", 294.140, 83.000],
  ["M9", 358.940, 71.000],
  ["M9", 358.940, 75.000],
  ["M9", 358.940, 79.000],
  ["M9", 358.940, 83.000],
  ["M9", 348.140, 71.000],
  ["M9", 348.140, 75.000],
  ["M9", 348.140, 79.000],
  ["M9", 348.140, 83.000],
  ["M9", 402.140, 71.000],
  ["M9", 402.140, 75.000],
  ["M9", 402.140, 79.000],
  ["M9", 402.140, 83.000],
  ["M9", 456.140, 71.000],
  ["M9", 456.140, 75.000],
  ["M9", 456.140, 79.000],
  ["M9", 456.140, 83.000],
  ["M9", 445.340, 71.000],
  ["M9", 445.340, 75.000],
  ["M9", 445.340, 79.000],
  ["M9", 445.340, 83.000],
  ["M9", 499.340, 71.000],
  ["M9", 499.340, 75.000],
  ["M9", 499.340, 79.000],
  ["M9", 499.340, 83.000],
  ["M9", 553.340, 71.000],
  ["M9", 553.340, 75.000],
  ["M9", 553.340, 79.000],
  ["M9", 553.340, 83.000],
  ["M9", 56.540, 121.000],
  ["M9", 56.540, 125.000],
  ["M9", 56.540, 129.000],
  ["M9", 56.540, 133.000],
  ["M9", 45.740, 121.000],
  ["M9", 45.740, 125.000],
  ["M9", 45.740, 129.000],
  ["M9", 45.740, 133.000],
  ["M9", 99.740, 121.000],
  ["M9", 99.740, 125.000],
  ["M9", 99.740, 129.000],
  ["M9", 99.740, 133.000],
  ["M9", 153.740, 121.000],
  ["M9", 153.740, 125.000],
  ["M9", 153.740, 129.000],
  ["M9", 153.740, 133.000],
  ["M9", 207.740, 121.000],
  ["M9", 207.740, 125.000],
  ["M9", 207.740, 129.000],
  ["M9", 207.740, 133.000],
  ["M9", 196.940, 121.000],
  ["M9", 196.940, 125.000],
  ["M9", 196.940, 129.000],
  ["M9", 196.940, 133.000],
  ["M9", 250.940, 121.000],
  ["M9", 250.940, 125.000],
  ["M9", 250.940, 129.000],
  ["M9", 250.940, 133.000],
  ["M9", 304.940, 121.000],
  ["M9", 304.940, 125.000],
  ["M9", 304.940, 129.000],
  ["M9", 304.940, 133.000],
  ["M9", 294.140, 121.000],
  ["M9", 294.140, 125.000],
  ["M9", 294.140, 129.000],
  ["M9", 294.140, 133.000],
  ["M9", 358.940, 121.000],
  ["M9", 358.940, 125.000],
  ["M9", 358.940, 129.000],
  ["M9", 358.940, 133.000],
  ["M9", 348.140, 121.000],
  ["M9", 348.140, 125.000],
  ["M9", 348.140, 129.000],
  ["M9", 348.140, 133.000],
  ["M9", 402.140, 121.000],
  ["M9", 402.140, 125.000],
  ["M9", 402.140, 129.000],
  ["M9", 402.140, 133.000],
  ["M9", 456.140, 121.000],
  ["M9", 456.140, 125.000],
  ["M9", 456.140, 129.000],
  ["M9", 456.140, 133.000],
  ["M9", 445.340, 121.000],
  ["M9", 445.340, 125.000],
  ["M9", 445.340, 129.000],
  ["M9", 445.340, 133.000],
  ["M9", 499.340, 121.000],
  ["M9", 499.340, 125.000],
  ["M9", 499.340, 129.000],
  ["M9", 499.340, 133.000],
  ["M9", 553.340, 121.000],
  ["M9", 553.340, 125.000],
  ["M9", 553.340, 129.000],
  ["M9", 553.340, 133.000],
  ["M9", 56.540, 171.000],
  ["M9", 56.540, 175.000],
  ["M9", 56.540, 179.000],
  ["M9", 56.540, 183.000],
  ["M9", 45.740, 171.000],
  ["M9", 45.740, 175.000],
  ["M9", 45.740, 179.000],
  ["M9", 45.740, 183.000],
  ["M9", 99.740, 171.000],
  ["M9", 99.740, 175.000],
  ["M9", 99.740, 179.000],
  ["M9", 99.740, 183.000],
  ["M9", 153.740, 171.000],
  ["M9", 153.740, 175.000],
  ["M9", 153.740, 179.000],
  ["M9", 153.740, 183.000],
  ["M9", 207.740, 171.000],
  ["M9", 207.740, 175.000],
  ["M9", 207.740, 179.000],
  ["M9", 207.740, 183.000],
  ["M9", 196.940, 171.000],
  ["M9", 196.940, 175.000],
  ["M9", 196.940, 179.000],
  ["M9", 196.940, 183.000],
  ["M9", 250.940, 171.000],
  ["M9", 250.940, 175.000],
  ["M9", 250.940, 179.000],
  ["M9", 250.940, 183.000],
  ["M9", 304.940, 171.000],
  ["M9", 304.940, 175.000],
  ["M9", 304.940, 179.000],
  ["M9", 304.940, 183.000],
  ["M9", 294.140, 171.000],
  ["M9", 294.140, 175.000],
  ["M9", 294.140, 179.000],
  ["M9", 294.140, 183.000],
  ["M9", 358.940, 171.000],
  ["M9", 358.940, 175.000],
  ["M9", 358.940, 179.000],
  ["M9", 358.940, 183.000],
  ["M9", 348.140, 171.000],
  ["M9", 348.140, 175.000],
  ["M9", 348.140, 179.000],
  ["M9", 348.140, 183.000],
  ["M9", 402.140, 171.000],
  ["M9", 402.140, 175.000],
  ["M9", 402.140, 179.000],
  ["M9", 402.140, 183.000],
  ["M9", 456.140, 171.000],
  ["M9", 456.140, 175.000],
  ["M9", 456.140, 179.000],
  ["M9", 456.140, 183.000],
  ["M9", 445.340, 171.000],
  ["M9", 445.340, 175.000],
  ["M9", 445.340, 179.000],
  ["M9", 445.340, 183.000],
  ["M9", 499.340, 171.000],
  ["M9", 499.340, 175.000],
  ["M9", 499.340, 179.000],
  ["M9", 499.340, 183.000],
  ["M9", 553.340, 171.000],
  ["M9", 553.340, 175.000],
  ["M9", 553.340, 179.000],
  ["M9", 553.340, 183.000],
  ["M9", 56.540, 221.000],
  ["M9", 56.540, 225.000],
  ["M9", 56.540, 229.000],
  ["M9", 56.540, 233.000],
  ["M9", 45.740, 221.000],
  ["M9", 45.740, 225.000],
  ["M9", 45.740, 229.000],
  ["M9", 45.740, 233.000],
  ["M9", 99.740, 221.000],
  ["M9", 99.740, 225.000],
  ["M9", 99.740, 229.000],
  ["M9", 99.740, 233.000],
  ["M9", 153.740, 221.000],
  ["M9", 153.740, 225.000],
  ["M9", 153.740, 229.000],
  ["M9", 153.740, 233.000],
  ["M9", 207.740, 221.000],
  ["M9", 207.740, 225.000],
  ["M9", 207.740, 229.000],
  ["M9", 207.740, 233.000],
  ["M9", 196.940, 221.000],
  ["M9", 196.940, 225.000],
  ["M9", 196.940, 229.000],
  ["M9", 196.940, 233.000],
  ["M9", 250.940, 221.000],
  ["M9", 250.940, 225.000],
  ["M9", 250.940, 229.000],
  ["M9", 250.940, 233.000],
  ["M9", 304.940, 221.000],
  ["M9", 304.940, 225.000],
  ["M9", 304.940, 229.000],
  ["M9", 304.940, 233.000],
  ["M9", 294.140, 221.000],
  ["M9", 294.140, 225.000],
  ["M9", 294.140, 229.000],
  ["M9", 294.140, 233.000],
  ["M9", 358.940, 221.000],
  ["M9", 358.940, 225.000],
  ["M9", 358.940, 229.000],
  ["M9", 358.940, 233.000],
  ["M9", 348.140, 221.000],
  ["M9", 348.140, 225.000],
  ["M9", 348.140, 229.000],
  ["M9", 348.140, 233.000],
  ["M9", 402.140, 221.000],
  ["M9", 402.140, 225.000],
  ["M9", 402.140, 229.000],
  ["M9", 402.140, 233.000],
  ["M9", 456.140, 221.000],
  ["M9", 456.140, 225.000],
  ["M9", 456.140, 229.000],
  ["M9", 456.140, 233.000],
  ["M9", 445.340, 221.000],
  ["M9", 445.340, 225.000],
  ["M9", 445.340, 229.000],
  ["M9", 445.340, 233.000],
  ["M9", 499.340, 221.000],
  ["M9", 499.340, 225.000],
  ["M9", 499.340, 229.000],
  ["M9", 499.340, 233.000],
  ["M9", 553.340, 221.000],
  ["M9", 553.340, 225.000],
  ["M9", 553.340, 229.000],
  ["M9", 553.340, 233.000],
]
