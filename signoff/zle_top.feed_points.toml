# Feed points of the top's supplies, written by flow/zle_top/supply.tcl into
# the floorplan's reports (feed_points.toml) and copied here unchanged.
[power]
sources.VDD = [["M9", 31.080, 70.080], ["M9", 31.080, 76.080], ["M9", 31.080, 82.080], ["M9", 23.080, 70.080], ["M9", 23.080, 76.080], ["M9", 23.080, 82.080], ["M9", 31.080, 120.080], ["M9", 31.080, 126.080], ["M9", 31.080, 132.080], ["M9", 23.080, 120.080], ["M9", 23.080, 126.080], ["M9", 23.080, 132.080], ["M9", 31.080, 170.080], ["M9", 31.080, 176.080], ["M9", 31.080, 182.080], ["M9", 23.080, 170.080], ["M9", 23.080, 176.080], ["M9", 23.080, 182.080], ["M9", 31.080, 220.080], ["M9", 31.080, 226.080], ["M9", 31.080, 232.080], ["M9", 23.080, 220.080], ["M9", 23.080, 226.080], ["M9", 23.080, 232.080], ["M9", 31.080, 270.080], ["M9", 31.080, 276.080], ["M9", 31.080, 282.080], ["M9", 23.080, 270.080], ["M9", 23.080, 276.080], ["M9", 23.080, 282.080], ["M9", 31.080, 320.080], ["M9", 31.080, 326.080], ["M9", 31.080, 332.080], ["M9", 23.080, 320.080], ["M9", 23.080, 326.080], ["M9", 23.080, 332.080], ["M9", 31.080, 370.080], ["M9", 31.080, 376.080], ["M9", 31.080, 382.080], ["M9", 23.080, 370.080], ["M9", 23.080, 376.080], ["M9", 23.080, 382.080], ["M9", 31.080, 420.080], ["M9", 31.080, 426.080], ["M9", 31.080, 432.080], ["M9", 23.080, 420.080], ["M9", 23.080, 426.080], ["M9", 23.080, 432.080], ["M9", 31.080, 470.080], ["M9", 31.080, 476.080], ["M9", 31.080, 482.080], ["M9", 23.080, 470.080], ["M9", 23.080, 476.080], ["M9", 23.080, 482.080], ["M9", 31.080, 520.080], ["M9", 31.080, 526.080], ["M9", 31.080, 532.080], ["M9", 23.080, 520.080], ["M9", 23.080, 526.080], ["M9", 23.080, 532.080], ["M9", 31.080, 570.080], ["M9", 31.080, 576.080], ["M9", 31.080, 582.080], ["M9", 23.080, 570.080], ["M9", 23.080, 576.080], ["M9", 23.080, 582.080], ["M9", 79.080, 20.080], ["M9", 79.080, 26.080], ["M9", 79.080, 32.080], ["M9", 71.080, 20.080], ["M9", 71.080, 26.080], ["M9", 71.080, 32.080], ["M9", 79.080, 70.080], ["M9", 79.080, 76.080], ["M9", 79.080, 82.080], ["M9", 71.080, 70.080], ["M9", 71.080, 76.080], ["M9", 71.080, 82.080], ["M9", 79.080, 120.080], ["M9", 79.080, 126.080], ["M9", 79.080, 132.080], ["M9", 71.080, 120.080], ["M9", 71.080, 126.080], ["M9", 71.080, 132.080], ["M9", 79.080, 170.080], ["M9", 79.080, 176.080], ["M9", 79.080, 182.080], ["M9", 71.080, 170.080], ["M9", 71.080, 176.080], ["M9", 71.080, 182.080], ["M9", 79.080, 220.080], ["M9", 79.080, 226.080], ["M9", 79.080, 232.080], ["M9", 71.080, 220.080], ["M9", 71.080, 226.080], ["M9", 71.080, 232.080], ["M9", 79.080, 270.080], ["M9", 79.080, 276.080], ["M9", 79.080, 282.080], ["M9", 71.080, 270.080], ["M9", 71.080, 276.080], ["M9", 71.080, 282.080], ["M9", 79.080, 320.080], ["M9", 79.080, 326.080], ["M9", 79.080, 332.080], ["M9", 71.080, 320.080], ["M9", 71.080, 326.080], ["M9", 71.080, 332.080], ["M9", 79.080, 370.080], ["M9", 79.080, 376.080], ["M9", 79.080, 382.080], ["M9", 71.080, 370.080], ["M9", 71.080, 376.080], ["M9", 71.080, 382.080], ["M9", 79.080, 420.080], ["M9", 79.080, 426.080], ["M9", 79.080, 432.080], ["M9", 71.080, 420.080], ["M9", 71.080, 426.080], ["M9", 71.080, 432.080], ["M9", 79.080, 470.080], ["M9", 79.080, 476.080], ["M9", 79.080, 482.080], ["M9", 71.080, 470.080], ["M9", 71.080, 476.080], ["M9", 71.080, 482.080], ["M9", 79.080, 520.080], ["M9", 79.080, 526.080], ["M9", 79.080, 532.080], ["M9", 71.080, 520.080], ["M9", 71.080, 526.080], ["M9", 71.080, 532.080], ["M9", 79.080, 570.080], ["M9", 79.080, 576.080], ["M9", 79.080, 582.080], ["M9", 71.080, 570.080], ["M9", 71.080, 576.080], ["M9", 71.080, 582.080], ["M9", 127.080, 20.080], ["M9", 127.080, 26.080], ["M9", 127.080, 32.080], ["M9", 119.080, 20.080], ["M9", 119.080, 26.080], ["M9", 119.080, 32.080], ["M9", 127.080, 70.080], ["M9", 127.080, 76.080], ["M9", 127.080, 82.080], ["M9", 119.080, 70.080], ["M9", 119.080, 76.080], ["M9", 119.080, 82.080], ["M9", 127.080, 120.080], ["M9", 127.080, 126.080], ["M9", 127.080, 132.080], ["M9", 119.080, 120.080], ["M9", 119.080, 126.080], ["M9", 119.080, 132.080], ["M9", 127.080, 170.080], ["M9", 127.080, 176.080], ["M9", 127.080, 182.080], ["M9", 119.080, 170.080], ["M9", 119.080, 176.080], ["M9", 119.080, 182.080], ["M9", 127.080, 220.080], ["M9", 127.080, 226.080], ["M9", 127.080, 232.080], ["M9", 119.080, 220.080], ["M9", 119.080, 226.080], ["M9", 119.080, 232.080], ["M9", 127.080, 270.080], ["M9", 127.080, 276.080], ["M9", 127.080, 282.080], ["M9", 119.080, 270.080], ["M9", 119.080, 276.080], ["M9", 119.080, 282.080], ["M9", 127.080, 320.080], ["M9", 127.080, 326.080], ["M9", 127.080, 332.080], ["M9", 119.080, 320.080], ["M9", 119.080, 326.080], ["M9", 119.080, 332.080], ["M9", 127.080, 370.080], ["M9", 127.080, 376.080], ["M9", 127.080, 382.080], ["M9", 119.080, 370.080], ["M9", 119.080, 376.080], ["M9", 119.080, 382.080], ["M9", 127.080, 420.080], ["M9", 127.080, 426.080], ["M9", 127.080, 432.080], ["M9", 119.080, 420.080], ["M9", 119.080, 426.080], ["M9", 119.080, 432.080], ["M9", 127.080, 470.080], ["M9", 127.080, 476.080], ["M9", 127.080, 482.080], ["M9", 119.080, 470.080], ["M9", 119.080, 476.080], ["M9", 119.080, 482.080], ["M9", 127.080, 520.080], ["M9", 127.080, 526.080], ["M9", 127.080, 532.080], ["M9", 119.080, 520.080], ["M9", 119.080, 526.080], ["M9", 119.080, 532.080], ["M9", 127.080, 570.080], ["M9", 127.080, 576.080], ["M9", 127.080, 582.080], ["M9", 119.080, 570.080], ["M9", 119.080, 576.080], ["M9", 119.080, 582.080], ["M9", 183.080, 20.080], ["M9", 183.080, 26.080], ["M9", 183.080, 32.080], ["M9", 175.080, 20.080], ["M9", 175.080, 26.080], ["M9", 175.080, 32.080], ["M9", 183.080, 70.080], ["M9", 183.080, 76.080], ["M9", 183.080, 82.080], ["M9", 175.080, 70.080], ["M9", 175.080, 76.080], ["M9", 175.080, 82.080], ["M9", 183.080, 120.080], ["M9", 183.080, 126.080], ["M9", 183.080, 132.080], ["M9", 175.080, 120.080], ["M9", 175.080, 126.080], ["M9", 175.080, 132.080], ["M9", 183.080, 170.080], ["M9", 183.080, 176.080], ["M9", 183.080, 182.080], ["M9", 175.080, 170.080], ["M9", 175.080, 176.080], ["M9", 175.080, 182.080], ["M9", 183.080, 220.080], ["M9", 183.080, 226.080], ["M9", 183.080, 232.080], ["M9", 175.080, 220.080], ["M9", 175.080, 226.080], ["M9", 175.080, 232.080], ["M9", 183.080, 270.080], ["M9", 183.080, 276.080], ["M9", 183.080, 282.080], ["M9", 175.080, 270.080], ["M9", 175.080, 276.080], ["M9", 175.080, 282.080], ["M9", 183.080, 320.080], ["M9", 183.080, 326.080], ["M9", 183.080, 332.080], ["M9", 175.080, 320.080], ["M9", 175.080, 326.080], ["M9", 175.080, 332.080], ["M9", 183.080, 370.080], ["M9", 183.080, 376.080], ["M9", 183.080, 382.080], ["M9", 175.080, 370.080], ["M9", 175.080, 376.080], ["M9", 175.080, 382.080], ["M9", 183.080, 420.080], ["M9", 183.080, 426.080], ["M9", 183.080, 432.080], ["M9", 175.080, 420.080], ["M9", 175.080, 426.080], ["M9", 175.080, 432.080], ["M9", 183.080, 470.080], ["M9", 183.080, 476.080], ["M9", 183.080, 482.080], ["M9", 175.080, 470.080], ["M9", 175.080, 476.080], ["M9", 175.080, 482.080], ["M9", 183.080, 520.080], ["M9", 183.080, 526.080], ["M9", 183.080, 532.080], ["M9", 175.080, 520.080], ["M9", 175.080, 526.080], ["M9", 175.080, 532.080], ["M9", 183.080, 570.080], ["M9", 183.080, 576.080], ["M9", 183.080, 582.080], ["M9", 175.080, 570.080], ["M9", 175.080, 576.080], ["M9", 175.080, 582.080], ["M9", 231.080, 20.080], ["M9", 231.080, 26.080], ["M9", 231.080, 32.080], ["M9", 223.080, 20.080], ["M9", 223.080, 26.080], ["M9", 223.080, 32.080], ["M9", 231.080, 70.080], ["M9", 231.080, 76.080], ["M9", 231.080, 82.080], ["M9", 223.080, 70.080], ["M9", 223.080, 76.080], ["M9", 223.080, 82.080], ["M9", 231.080, 120.080], ["M9", 231.080, 126.080], ["M9", 231.080, 132.080], ["M9", 223.080, 120.080], ["M9", 223.080, 126.080], ["M9", 223.080, 132.080], ["M9", 231.080, 170.080], ["M9", 231.080, 176.080], ["M9", 231.080, 182.080], ["M9", 223.080, 170.080], ["M9", 223.080, 176.080], ["M9", 223.080, 182.080], ["M9", 231.080, 220.080], ["M9", 231.080, 226.080], ["M9", 231.080, 232.080], ["M9", 223.080, 220.080], ["M9", 223.080, 226.080], ["M9", 223.080, 232.080], ["M9", 231.080, 270.080], ["M9", 231.080, 276.080], ["M9", 231.080, 282.080], ["M9", 223.080, 270.080], ["M9", 223.080, 276.080], ["M9", 223.080, 282.080], ["M9", 231.080, 320.080], ["M9", 231.080, 326.080], ["M9", 231.080, 332.080], ["M9", 223.080, 320.080], ["M9", 223.080, 326.080], ["M9", 223.080, 332.080], ["M9", 231.080, 370.080], ["M9", 231.080, 376.080], ["M9", 231.080, 382.080], ["M9", 223.080, 370.080], ["M9", 223.080, 376.080], ["M9", 223.080, 382.080], ["M9", 231.080, 420.080], ["M9", 231.080, 426.080], ["M9", 231.080, 432.080], ["M9", 223.080, 420.080], ["M9", 223.080, 426.080], ["M9", 223.080, 432.080], ["M9", 231.080, 470.080], ["M9", 231.080, 476.080], ["M9", 231.080, 482.080], ["M9", 223.080, 470.080], ["M9", 223.080, 476.080], ["M9", 223.080, 482.080], ["M9", 231.080, 520.080], ["M9", 231.080, 526.080], ["M9", 231.080, 532.080], ["M9", 223.080, 520.080], ["M9", 223.080, 526.080], ["M9", 223.080, 532.080], ["M9", 231.080, 570.080], ["M9", 231.080, 576.080], ["M9", 231.080, 582.080], ["M9", 223.080, 570.080], ["M9", 223.080, 576.080], ["M9", 223.080, 582.080], ["M9", 279.080, 20.080], ["M9", 279.080, 26.080], ["M9", 279.080, 32.080], ["M9", 271.080, 20.080], ["M9", 271.080, 26.080], ["M9", 271.080, 32.080], ["M9", 279.080, 70.080], ["M9", 279.080, 76.080], ["M9", 279.080, 82.080], ["M9", 271.080, 70.080], ["M9", 271.080, 76.080], ["M9", 271.080, 82.080], ["M9", 279.080, 120.080], ["M9", 279.080, 126.080], ["M9", 279.080, 132.080], ["M9", 271.080, 120.080], ["M9", 271.080, 126.080], ["M9", 271.080, 132.080], ["M9", 279.080, 170.080], ["M9", 279.080, 176.080], ["M9", 279.080, 182.080], ["M9", 271.080, 170.080], ["M9", 271.080, 176.080], ["M9", 271.080, 182.080], ["M9", 279.080, 220.080], ["M9", 279.080, 226.080], ["M9", 279.080, 232.080], ["M9", 271.080, 220.080], ["M9", 271.080, 226.080], ["M9", 271.080, 232.080], ["M9", 279.080, 270.080], ["M9", 279.080, 276.080], ["M9", 279.080, 282.080], ["M9", 271.080, 270.080], ["M9", 271.080, 276.080], ["M9", 271.080, 282.080], ["M9", 279.080, 320.080], ["M9", 279.080, 326.080], ["M9", 279.080, 332.080], ["M9", 271.080, 320.080], ["M9", 271.080, 326.080], ["M9", 271.080, 332.080], ["M9", 279.080, 370.080], ["M9", 279.080, 376.080], ["M9", 279.080, 382.080], ["M9", 271.080, 370.080], ["M9", 271.080, 376.080], ["M9", 271.080, 382.080], ["M9", 279.080, 420.080], ["M9", 279.080, 426.080], ["M9", 279.080, 432.080], ["M9", 271.080, 420.080], ["M9", 271.080, 426.080], ["M9", 271.080, 432.080], ["M9", 279.080, 470.080], ["M9", 279.080, 476.080], ["M9", 279.080, 482.080], ["M9", 271.080, 470.080], ["M9", 271.080, 476.080], ["M9", 271.080, 482.080], ["M9", 279.080, 520.080], ["M9", 279.080, 526.080], ["M9", 279.080, 532.080], ["M9", 271.080, 520.080], ["M9", 271.080, 526.080], ["M9", 271.080, 532.080], ["M9", 279.080, 570.080], ["M9", 279.080, 576.080], ["M9", 279.080, 582.080], ["M9", 271.080, 570.080], ["M9", 271.080, 576.080], ["M9", 271.080, 582.080], ["M9", 327.080, 20.080], ["M9", 327.080, 26.080], ["M9", 327.080, 32.080], ["M9", 319.080, 20.080], ["M9", 319.080, 26.080], ["M9", 319.080, 32.080], ["M9", 327.080, 70.080], ["M9", 327.080, 76.080], ["M9", 327.080, 82.080], ["M9", 319.080, 70.080], ["M9", 319.080, 76.080], ["M9", 319.080, 82.080], ["M9", 327.080, 120.080], ["M9", 327.080, 126.080], ["M9", 327.080, 132.080], ["M9", 319.080, 120.080], ["M9", 319.080, 126.080], ["M9", 319.080, 132.080], ["M9", 327.080, 170.080], ["M9", 327.080, 176.080], ["M9", 327.080, 182.080], ["M9", 319.080, 170.080], ["M9", 319.080, 176.080], ["M9", 319.080, 182.080], ["M9", 327.080, 220.080], ["M9", 327.080, 226.080], ["M9", 327.080, 232.080], ["M9", 319.080, 220.080], ["M9", 319.080, 226.080], ["M9", 319.080, 232.080], ["M9", 327.080, 270.080], ["M9", 327.080, 276.080], ["M9", 327.080, 282.080], ["M9", 319.080, 270.080], ["M9", 319.080, 276.080], ["M9", 319.080, 282.080], ["M9", 327.080, 320.080], ["M9", 327.080, 326.080], ["M9", 327.080, 332.080], ["M9", 319.080, 320.080], ["M9", 319.080, 326.080], ["M9", 319.080, 332.080], ["M9", 327.080, 370.080], ["M9", 327.080, 376.080], ["M9", 327.080, 382.080], ["M9", 319.080, 370.080], ["M9", 319.080, 376.080], ["M9", 319.080, 382.080], ["M9", 327.080, 420.080], ["M9", 327.080, 426.080], ["M9", 327.080, 432.080], ["M9", 319.080, 420.080], ["M9", 319.080, 426.080], ["M9", 319.080, 432.080], ["M9", 327.080, 470.080], ["M9", 327.080, 476.080], ["M9", 327.080, 482.080], ["M9", 319.080, 470.080], ["M9", 319.080, 476.080], ["M9", 319.080, 482.080], ["M9", 327.080, 520.080], ["M9", 327.080, 526.080], ["M9", 327.080, 532.080], ["M9", 319.080, 520.080], ["M9", 319.080, 526.080], ["M9", 319.080, 532.080], ["M9", 327.080, 570.080], ["M9", 327.080, 576.080], ["M9", 327.080, 582.080], ["M9", 319.080, 570.080], ["M9", 319.080, 576.080], ["M9", 319.080, 582.080], ["M9", 383.080, 20.080], ["M9", 383.080, 26.080], ["M9", 383.080, 32.080], ["M9", 375.080, 20.080], ["M9", 375.080, 26.080], ["M9", 375.080, 32.080], ["M9", 383.080, 70.080], ["M9", 383.080, 76.080], ["M9", 383.080, 82.080], ["M9", 375.080, 70.080], ["M9", 375.080, 76.080], ["M9", 375.080, 82.080], ["M9", 383.080, 120.080], ["M9", 383.080, 126.080], ["M9", 383.080, 132.080], ["M9", 375.080, 120.080], ["M9", 375.080, 126.080], ["M9", 375.080, 132.080], ["M9", 383.080, 170.080], ["M9", 383.080, 176.080], ["M9", 383.080, 182.080], ["M9", 375.080, 170.080], ["M9", 375.080, 176.080], ["M9", 375.080, 182.080], ["M9", 383.080, 220.080], ["M9", 383.080, 226.080], ["M9", 383.080, 232.080], ["M9", 375.080, 220.080], ["M9", 375.080, 226.080], ["M9", 375.080, 232.080], ["M9", 383.080, 270.080], ["M9", 383.080, 276.080], ["M9", 383.080, 282.080], ["M9", 375.080, 270.080], ["M9", 375.080, 276.080], ["M9", 375.080, 282.080], ["M9", 383.080, 320.080], ["M9", 383.080, 326.080], ["M9", 383.080, 332.080], ["M9", 375.080, 320.080], ["M9", 375.080, 326.080], ["M9", 375.080, 332.080], ["M9", 383.080, 370.080], ["M9", 383.080, 376.080], ["M9", 383.080, 382.080], ["M9", 375.080, 370.080], ["M9", 375.080, 376.080], ["M9", 375.080, 382.080], ["M9", 383.080, 420.080], ["M9", 383.080, 426.080], ["M9", 383.080, 432.080], ["M9", 375.080, 420.080], ["M9", 375.080, 426.080], ["M9", 375.080, 432.080], ["M9", 383.080, 470.080], ["M9", 383.080, 476.080], ["M9", 383.080, 482.080], ["M9", 375.080, 470.080], ["M9", 375.080, 476.080], ["M9", 375.080, 482.080], ["M9", 383.080, 520.080], ["M9", 383.080, 526.080], ["M9", 383.080, 532.080], ["M9", 375.080, 520.080], ["M9", 375.080, 526.080], ["M9", 375.080, 532.080], ["M9", 383.080, 570.080], ["M9", 383.080, 576.080], ["M9", 383.080, 582.080], ["M9", 375.080, 570.080], ["M9", 375.080, 576.080], ["M9", 375.080, 582.080], ["M9", 431.080, 20.080], ["M9", 431.080, 26.080], ["M9", 431.080, 32.080], ["M9", 423.080, 20.080], ["M9", 423.080, 26.080], ["M9", 423.080, 32.080], ["M9", 431.080, 70.080], ["M9", 431.080, 76.080], ["M9", 431.080, 82.080], ["M9", 423.080, 70.080], ["M9", 423.080, 76.080], ["M9", 423.080, 82.080], ["M9", 431.080, 120.080], ["M9", 431.080, 126.080], ["M9", 431.080, 132.080], ["M9", 423.080, 120.080], ["M9", 423.080, 126.080], ["M9", 423.080, 132.080], ["M9", 431.080, 170.080], ["M9", 431.080, 176.080], ["M9", 431.080, 182.080], ["M9", 423.080, 170.080], ["M9", 423.080, 176.080], ["M9", 423.080, 182.080], ["M9", 431.080, 220.080], ["M9", 431.080, 226.080], ["M9", 431.080, 232.080], ["M9", 423.080, 220.080], ["M9", 423.080, 226.080], ["M9", 423.080, 232.080], ["M9", 431.080, 270.080], ["M9", 431.080, 276.080], ["M9", 431.080, 282.080], ["M9", 423.080, 270.080], ["M9", 423.080, 276.080], ["M9", 423.080, 282.080], ["M9", 431.080, 320.080], ["M9", 431.080, 326.080], ["M9", 431.080, 332.080], ["M9", 423.080, 320.080], ["M9", 423.080, 326.080], ["M9", 423.080, 332.080], ["M9", 431.080, 370.080], ["M9", 431.080, 376.080], ["M9", 431.080, 382.080], ["M9", 423.080, 370.080], ["M9", 423.080, 376.080], ["M9", 423.080, 382.080], ["M9", 431.080, 420.080], ["M9", 431.080, 426.080], ["M9", 431.080, 432.080], ["M9", 423.080, 420.080], ["M9", 423.080, 426.080], ["M9", 423.080, 432.080], ["M9", 431.080, 470.080], ["M9", 431.080, 476.080], ["M9", 431.080, 482.080], ["M9", 423.080, 470.080], ["M9", 423.080, 476.080], ["M9", 423.080, 482.080], ["M9", 431.080, 520.080], ["M9", 431.080, 526.080], ["M9", 431.080, 532.080], ["M9", 423.080, 520.080], ["M9", 423.080, 526.080], ["M9", 423.080, 532.080], ["M9", 431.080, 570.080], ["M9", 431.080, 576.080], ["M9", 431.080, 582.080], ["M9", 423.080, 570.080], ["M9", 423.080, 576.080], ["M9", 423.080, 582.080], ["M9", 479.080, 20.080], ["M9", 479.080, 26.080], ["M9", 479.080, 32.080], ["M9", 471.080, 20.080], ["M9", 471.080, 26.080], ["M9", 471.080, 32.080], ["M9", 479.080, 70.080], ["M9", 479.080, 76.080], ["M9", 479.080, 82.080], ["M9", 471.080, 70.080], ["M9", 471.080, 76.080], ["M9", 471.080, 82.080], ["M9", 479.080, 120.080], ["M9", 479.080, 126.080], ["M9", 479.080, 132.080], ["M9", 471.080, 120.080], ["M9", 471.080, 126.080], ["M9", 471.080, 132.080], ["M9", 479.080, 170.080], ["M9", 479.080, 176.080], ["M9", 479.080, 182.080], ["M9", 471.080, 170.080], ["M9", 471.080, 176.080], ["M9", 471.080, 182.080], ["M9", 479.080, 220.080], ["M9", 479.080, 226.080], ["M9", 479.080, 232.080], ["M9", 471.080, 220.080], ["M9", 471.080, 226.080], ["M9", 471.080, 232.080], ["M9", 479.080, 270.080], ["M9", 479.080, 276.080], ["M9", 479.080, 282.080], ["M9", 471.080, 270.080], ["M9", 471.080, 276.080], ["M9", 471.080, 282.080], ["M9", 479.080, 320.080], ["M9", 479.080, 326.080], ["M9", 479.080, 332.080], ["M9", 471.080, 320.080], ["M9", 471.080, 326.080], ["M9", 471.080, 332.080], ["M9", 479.080, 370.080], ["M9", 479.080, 376.080], ["M9", 479.080, 382.080], ["M9", 471.080, 370.080], ["M9", 471.080, 376.080], ["M9", 471.080, 382.080], ["M9", 479.080, 420.080], ["M9", 479.080, 426.080], ["M9", 479.080, 432.080], ["M9", 471.080, 420.080], ["M9", 471.080, 426.080], ["M9", 471.080, 432.080], ["M9", 479.080, 470.080], ["M9", 479.080, 476.080], ["M9", 479.080, 482.080], ["M9", 471.080, 470.080], ["M9", 471.080, 476.080], ["M9", 471.080, 482.080], ["M9", 479.080, 520.080], ["M9", 479.080, 526.080], ["M9", 479.080, 532.080], ["M9", 471.080, 520.080], ["M9", 471.080, 526.080], ["M9", 471.080, 532.080], ["M9", 479.080, 570.080], ["M9", 479.080, 576.080], ["M9", 479.080, 582.080], ["M9", 471.080, 570.080], ["M9", 471.080, 576.080], ["M9", 471.080, 582.080], ["M9", 527.080, 20.080], ["M9", 527.080, 26.080], ["M9", 527.080, 32.080], ["M9", 519.080, 20.080], ["M9", 519.080, 26.080], ["M9", 519.080, 32.080], ["M9", 527.080, 70.080], ["M9", 527.080, 76.080], ["M9", 527.080, 82.080], ["M9", 519.080, 70.080], ["M9", 519.080, 76.080], ["M9", 519.080, 82.080], ["M9", 527.080, 120.080], ["M9", 527.080, 126.080], ["M9", 527.080, 132.080], ["M9", 519.080, 120.080], ["M9", 519.080, 126.080], ["M9", 519.080, 132.080], ["M9", 527.080, 170.080], ["M9", 527.080, 176.080], ["M9", 527.080, 182.080], ["M9", 519.080, 170.080], ["M9", 519.080, 176.080], ["M9", 519.080, 182.080], ["M9", 527.080, 220.080], ["M9", 527.080, 226.080], ["M9", 527.080, 232.080], ["M9", 519.080, 220.080], ["M9", 519.080, 226.080], ["M9", 519.080, 232.080], ["M9", 527.080, 270.080], ["M9", 527.080, 276.080], ["M9", 527.080, 282.080], ["M9", 519.080, 270.080], ["M9", 519.080, 276.080], ["M9", 519.080, 282.080], ["M9", 527.080, 320.080], ["M9", 527.080, 326.080], ["M9", 527.080, 332.080], ["M9", 519.080, 320.080], ["M9", 519.080, 326.080], ["M9", 519.080, 332.080], ["M9", 527.080, 370.080], ["M9", 527.080, 376.080], ["M9", 527.080, 382.080], ["M9", 519.080, 370.080], ["M9", 519.080, 376.080], ["M9", 519.080, 382.080], ["M9", 527.080, 420.080], ["M9", 527.080, 426.080], ["M9", 527.080, 432.080], ["M9", 519.080, 420.080], ["M9", 519.080, 426.080], ["M9", 519.080, 432.080], ["M9", 527.080, 470.080], ["M9", 527.080, 476.080], ["M9", 527.080, 482.080], ["M9", 519.080, 470.080], ["M9", 519.080, 476.080], ["M9", 519.080, 482.080], ["M9", 527.080, 520.080], ["M9", 527.080, 526.080], ["M9", 527.080, 532.080], ["M9", 519.080, 520.080], ["M9", 519.080, 526.080], ["M9", 519.080, 532.080], ["M9", 527.080, 570.080], ["M9", 527.080, 576.080], ["M9", 527.080, 582.080], ["M9", 519.080, 570.080], ["M9", 519.080, 576.080], ["M9", 519.080, 582.080], ["M9", 583.080, 20.080], ["M9", 583.080, 26.080], ["M9", 583.080, 32.080], ["M9", 575.080, 20.080], ["M9", 575.080, 26.080], ["M9", 575.080, 32.080], ["M9", 583.080, 70.080], ["M9", 583.080, 76.080], ["M9", 583.080, 82.080], ["M9", 575.080, 70.080], ["M9", 575.080, 76.080], ["M9", 575.080, 82.080], ["M9", 583.080, 120.080], ["M9", 583.080, 126.080], ["M9", 583.080, 132.080], ["M9", 575.080, 120.080], ["M9", 575.080, 126.080], ["M9", 575.080, 132.080], ["M9", 583.080, 170.080], ["M9", 583.080, 176.080], ["M9", 583.080, 182.080], ["M9", 575.080, 170.080], ["M9", 575.080, 176.080], ["M9", 575.080, 182.080], ["M9", 583.080, 220.080], ["M9", 583.080, 226.080], ["M9", 583.080, 232.080], ["M9", 575.080, 220.080], ["M9", 575.080, 226.080], ["M9", 575.080, 232.080], ["M9", 583.080, 270.080], ["M9", 583.080, 276.080], ["M9", 583.080, 282.080], ["M9", 575.080, 270.080], ["M9", 575.080, 276.080], ["M9", 575.080, 282.080], ["M9", 583.080, 320.080], ["M9", 583.080, 326.080], ["M9", 583.080, 332.080], ["M9", 575.080, 320.080], ["M9", 575.080, 326.080], ["M9", 575.080, 332.080], ["M9", 583.080, 370.080], ["M9", 583.080, 376.080], ["M9", 583.080, 382.080], ["M9", 575.080, 370.080], ["M9", 575.080, 376.080], ["M9", 575.080, 382.080], ["M9", 583.080, 420.080], ["M9", 583.080, 426.080], ["M9", 583.080, 432.080], ["M9", 575.080, 420.080], ["M9", 575.080, 426.080], ["M9", 575.080, 432.080], ["M9", 583.080, 470.080], ["M9", 583.080, 476.080], ["M9", 583.080, 482.080], ["M9", 575.080, 470.080], ["M9", 575.080, 476.080], ["M9", 575.080, 482.080], ["M9", 583.080, 520.080], ["M9", 583.080, 526.080], ["M9", 583.080, 532.080], ["M9", 575.080, 520.080], ["M9", 575.080, 526.080], ["M9", 575.080, 532.080], ["M9", 583.080, 570.080], ["M9", 583.080, 576.080], ["M9", 583.080, 582.080], ["M9", 575.080, 570.080], ["M9", 575.080, 576.080], ["M9", 575.080, 582.080]]
sources.VSS = [["M9", 59.080, 95.080], ["M9", 59.080, 101.080], ["M9", 59.080, 107.080], ["M9", 51.080, 95.080], ["M9", 51.080, 101.080], ["M9", 51.080, 107.080], ["M9", 43.080, 95.080], ["M9", 43.080, 101.080], ["M9", 43.080, 107.080], ["M9", 59.080, 145.080], ["M9", 59.080, 151.080], ["M9", 59.080, 157.080], ["M9", 51.080, 145.080], ["M9", 51.080, 151.080], ["M9", 51.080, 157.080], ["M9", 43.080, 145.080], ["M9", 43.080, 151.080], ["M9", 43.080, 157.080], ["M9", 59.080, 195.080], ["M9", 59.080, 201.080], ["M9", 59.080, 207.080], ["M9", 51.080, 195.080], ["M9", 51.080, 201.080], ["M9", 51.080, 207.080], ["M9", 43.080, 195.080], ["M9", 43.080, 201.080], ["M9", 43.080, 207.080], ["M9", 59.080, 245.080], ["M9", 59.080, 251.080], ["M9", 59.080, 257.080], ["M9", 51.080, 245.080], ["M9", 51.080, 251.080], ["M9", 51.080, 257.080], ["M9", 43.080, 245.080], ["M9", 43.080, 251.080], ["M9", 43.080, 257.080], ["M9", 59.080, 295.080], ["M9", 59.080, 301.080], ["M9", 59.080, 307.080], ["M9", 51.080, 295.080], ["M9", 51.080, 301.080], ["M9", 51.080, 307.080], ["M9", 43.080, 295.080], ["M9", 43.080, 301.080], ["M9", 43.080, 307.080], ["M9", 59.080, 345.080], ["M9", 59.080, 351.080], ["M9", 59.080, 357.080], ["M9", 51.080, 345.080], ["M9", 51.080, 351.080], ["M9", 51.080, 357.080], ["M9", 43.080, 345.080], ["M9", 43.080, 351.080], ["M9", 43.080, 357.080], ["M9", 59.080, 395.080], ["M9", 59.080, 401.080], ["M9", 59.080, 407.080], ["M9", 51.080, 395.080], ["M9", 51.080, 401.080], ["M9", 51.080, 407.080], ["M9", 43.080, 395.080], ["M9", 43.080, 401.080], ["M9", 43.080, 407.080], ["M9", 59.080, 445.080], ["M9", 59.080, 451.080], ["M9", 59.080, 457.080], ["M9", 51.080, 445.080], ["M9", 51.080, 451.080], ["M9", 51.080, 457.080], ["M9", 43.080, 445.080], ["M9", 43.080, 451.080], ["M9", 43.080, 457.080], ["M9", 59.080, 495.080], ["M9", 59.080, 501.080], ["M9", 59.080, 507.080], ["M9", 51.080, 495.080], ["M9", 51.080, 501.080], ["M9", 51.080, 507.080], ["M9", 43.080, 495.080], ["M9", 43.080, 501.080], ["M9", 43.080, 507.080], ["M9", 59.080, 545.080], ["M9", 59.080, 551.080], ["M9", 59.080, 557.080], ["M9", 51.080, 545.080], ["M9", 51.080, 551.080], ["M9", 51.080, 557.080], ["M9", 43.080, 545.080], ["M9", 43.080, 551.080], ["M9", 43.080, 557.080], ["M9", 107.080, 45.080], ["M9", 107.080, 51.080], ["M9", 107.080, 57.080], ["M9", 99.080, 45.080], ["M9", 99.080, 51.080], ["M9", 99.080, 57.080], ["M9", 107.080, 95.080], ["M9", 107.080, 101.080], ["M9", 107.080, 107.080], ["M9", 99.080, 95.080], ["M9", 99.080, 101.080], ["M9", 99.080, 107.080], ["M9", 107.080, 145.080], ["M9", 107.080, 151.080], ["M9", 107.080, 157.080], ["M9", 99.080, 145.080], ["M9", 99.080, 151.080], ["M9", 99.080, 157.080], ["M9", 107.080, 195.080], ["M9", 107.080, 201.080], ["M9", 107.080, 207.080], ["M9", 99.080, 195.080], ["M9", 99.080, 201.080], ["M9", 99.080, 207.080], ["M9", 107.080, 245.080], ["M9", 107.080, 251.080], ["M9", 107.080, 257.080], ["M9", 99.080, 245.080], ["M9", 99.080, 251.080], ["M9", 99.080, 257.080], ["M9", 107.080, 295.080], ["M9", 107.080, 301.080], ["M9", 107.080, 307.080], ["M9", 99.080, 295.080], ["M9", 99.080, 301.080], ["M9", 99.080, 307.080], ["M9", 107.080, 345.080], ["M9", 107.080, 351.080], ["M9", 107.080, 357.080], ["M9", 99.080, 345.080], ["M9", 99.080, 351.080], ["M9", 99.080, 357.080], ["M9", 107.080, 395.080], ["M9", 107.080, 401.080], ["M9", 107.080, 407.080], ["M9", 99.080, 395.080], ["M9", 99.080, 401.080], ["M9", 99.080, 407.080], ["M9", 107.080, 445.080], ["M9", 107.080, 451.080], ["M9", 107.080, 457.080], ["M9", 99.080, 445.080], ["M9", 99.080, 451.080], ["M9", 99.080, 457.080], ["M9", 107.080, 495.080], ["M9", 107.080, 501.080], ["M9", 107.080, 507.080], ["M9", 99.080, 495.080], ["M9", 99.080, 501.080], ["M9", 99.080, 507.080], ["M9", 107.080, 545.080], ["M9", 107.080, 551.080], ["M9", 107.080, 557.080], ["M9", 99.080, 545.080], ["M9", 99.080, 551.080], ["M9", 99.080, 557.080], ["M9", 155.080, 45.080], ["M9", 155.080, 51.080], ["M9", 155.080, 57.080], ["M9", 147.080, 45.080], ["M9", 147.080, 51.080], ["M9", 147.080, 57.080], ["M9", 155.080, 95.080], ["M9", 155.080, 101.080], ["M9", 155.080, 107.080], ["M9", 147.080, 95.080], ["M9", 147.080, 101.080], ["M9", 147.080, 107.080], ["M9", 155.080, 145.080], ["M9", 155.080, 151.080], ["M9", 155.080, 157.080], ["M9", 147.080, 145.080], ["M9", 147.080, 151.080], ["M9", 147.080, 157.080], ["M9", 155.080, 195.080], ["M9", 155.080, 201.080], ["M9", 155.080, 207.080], ["M9", 147.080, 195.080], ["M9", 147.080, 201.080], ["M9", 147.080, 207.080], ["M9", 155.080, 245.080], ["M9", 155.080, 251.080], ["M9", 155.080, 257.080], ["M9", 147.080, 245.080], ["M9", 147.080, 251.080], ["M9", 147.080, 257.080], ["M9", 155.080, 295.080], ["M9", 155.080, 301.080], ["M9", 155.080, 307.080], ["M9", 147.080, 295.080], ["M9", 147.080, 301.080], ["M9", 147.080, 307.080], ["M9", 155.080, 345.080], ["M9", 155.080, 351.080], ["M9", 155.080, 357.080], ["M9", 147.080, 345.080], ["M9", 147.080, 351.080], ["M9", 147.080, 357.080], ["M9", 155.080, 395.080], ["M9", 155.080, 401.080], ["M9", 155.080, 407.080], ["M9", 147.080, 395.080], ["M9", 147.080, 401.080], ["M9", 147.080, 407.080], ["M9", 155.080, 445.080], ["M9", 155.080, 451.080], ["M9", 155.080, 457.080], ["M9", 147.080, 445.080], ["M9", 147.080, 451.080], ["M9", 147.080, 457.080], ["M9", 155.080, 495.080], ["M9", 155.080, 501.080], ["M9", 155.080, 507.080], ["M9", 147.080, 495.080], ["M9", 147.080, 501.080], ["M9", 147.080, 507.080], ["M9", 155.080, 545.080], ["M9", 155.080, 551.080], ["M9", 155.080, 557.080], ["M9", 147.080, 545.080], ["M9", 147.080, 551.080], ["M9", 147.080, 557.080], ["M9", 203.080, 45.080], ["M9", 203.080, 51.080], ["M9", 203.080, 57.080], ["M9", 195.080, 45.080], ["M9", 195.080, 51.080], ["M9", 195.080, 57.080], ["M9", 203.080, 95.080], ["M9", 203.080, 101.080], ["M9", 203.080, 107.080], ["M9", 195.080, 95.080], ["M9", 195.080, 101.080], ["M9", 195.080, 107.080], ["M9", 203.080, 145.080], ["M9", 203.080, 151.080], ["M9", 203.080, 157.080], ["M9", 195.080, 145.080], ["M9", 195.080, 151.080], ["M9", 195.080, 157.080], ["M9", 203.080, 195.080], ["M9", 203.080, 201.080], ["M9", 203.080, 207.080], ["M9", 195.080, 195.080], ["M9", 195.080, 201.080], ["M9", 195.080, 207.080], ["M9", 203.080, 245.080], ["M9", 203.080, 251.080], ["M9", 203.080, 257.080], ["M9", 195.080, 245.080], ["M9", 195.080, 251.080], ["M9", 195.080, 257.080], ["M9", 203.080, 295.080], ["M9", 203.080, 301.080], ["M9", 203.080, 307.080], ["M9", 195.080, 295.080], ["M9", 195.080, 301.080], ["M9", 195.080, 307.080], ["M9", 203.080, 345.080], ["M9", 203.080, 351.080], ["M9", 203.080, 357.080], ["M9", 195.080, 345.080], ["M9", 195.080, 351.080], ["M9", 195.080, 357.080], ["M9", 203.080, 395.080], ["M9", 203.080, 401.080], ["M9", 203.080, 407.080], ["M9", 195.080, 395.080], ["M9", 195.080, 401.080], ["M9", 195.080, 407.080], ["M9", 203.080, 445.080], ["M9", 203.080, 451.080], ["M9", 203.080, 457.080], ["M9", 195.080, 445.080], ["M9", 195.080, 451.080], ["M9", 195.080, 457.080], ["M9", 203.080, 495.080], ["M9", 203.080, 501.080], ["M9", 203.080, 507.080], ["M9", 195.080, 495.080], ["M9", 195.080, 501.080], ["M9", 195.080, 507.080], ["M9", 203.080, 545.080], ["M9", 203.080, 551.080], ["M9", 203.080, 557.080], ["M9", 195.080, 545.080], ["M9", 195.080, 551.080], ["M9", 195.080, 557.080], ["M9", 259.080, 45.080], ["M9", 259.080, 51.080], ["M9", 259.080, 57.080], ["M9", 251.080, 45.080], ["M9", 251.080, 51.080], ["M9", 251.080, 57.080], ["M9", 243.080, 45.080], ["M9", 243.080, 51.080], ["M9", 243.080, 57.080], ["M9", 259.080, 95.080], ["M9", 259.080, 101.080], ["M9", 259.080, 107.080], ["M9", 251.080, 95.080], ["M9", 251.080, 101.080], ["M9", 251.080, 107.080], ["M9", 243.080, 95.080], ["M9", 243.080, 101.080], ["M9", 243.080, 107.080], ["M9", 259.080, 145.080], ["M9", 259.080, 151.080], ["M9", 259.080, 157.080], ["M9", 251.080, 145.080], ["M9", 251.080, 151.080], ["M9", 251.080, 157.080], ["M9", 243.080, 145.080], ["M9", 243.080, 151.080], ["M9", 243.080, 157.080], ["M9", 259.080, 195.080], ["M9", 259.080, 201.080], ["M9", 259.080, 207.080], ["M9", 251.080, 195.080], ["M9", 251.080, 201.080], ["M9", 251.080, 207.080], ["M9", 243.080, 195.080], ["M9", 243.080, 201.080], ["M9", 243.080, 207.080], ["M9", 259.080, 245.080], ["M9", 259.080, 251.080], ["M9", 259.080, 257.080], ["M9", 251.080, 245.080], ["M9", 251.080, 251.080], ["M9", 251.080, 257.080], ["M9", 243.080, 245.080], ["M9", 243.080, 251.080], ["M9", 243.080, 257.080], ["M9", 259.080, 295.080], ["M9", 259.080, 301.080], ["M9", 259.080, 307.080], ["M9", 251.080, 295.080], ["M9", 251.080, 301.080], ["M9", 251.080, 307.080], ["M9", 243.080, 295.080], ["M9", 243.080, 301.080], ["M9", 243.080, 307.080], ["M9", 259.080, 345.080], ["M9", 259.080, 351.080], ["M9", 259.080, 357.080], ["M9", 251.080, 345.080], ["M9", 251.080, 351.080], ["M9", 251.080, 357.080], ["M9", 243.080, 345.080], ["M9", 243.080, 351.080], ["M9", 243.080, 357.080], ["M9", 259.080, 395.080], ["M9", 259.080, 401.080], ["M9", 259.080, 407.080], ["M9", 251.080, 395.080], ["M9", 251.080, 401.080], ["M9", 251.080, 407.080], ["M9", 243.080, 395.080], ["M9", 243.080, 401.080], ["M9", 243.080, 407.080], ["M9", 259.080, 445.080], ["M9", 259.080, 451.080], ["M9", 259.080, 457.080], ["M9", 251.080, 445.080], ["M9", 251.080, 451.080], ["M9", 251.080, 457.080], ["M9", 243.080, 445.080], ["M9", 243.080, 451.080], ["M9", 243.080, 457.080], ["M9", 259.080, 495.080], ["M9", 259.080, 501.080], ["M9", 259.080, 507.080], ["M9", 251.080, 495.080], ["M9", 251.080, 501.080], ["M9", 251.080, 507.080], ["M9", 243.080, 495.080], ["M9", 243.080, 501.080], ["M9", 243.080, 507.080], ["M9", 259.080, 545.080], ["M9", 259.080, 551.080], ["M9", 259.080, 557.080], ["M9", 251.080, 545.080], ["M9", 251.080, 551.080], ["M9", 251.080, 557.080], ["M9", 243.080, 545.080], ["M9", 243.080, 551.080], ["M9", 243.080, 557.080], ["M9", 307.080, 45.080], ["M9", 307.080, 51.080], ["M9", 307.080, 57.080], ["M9", 299.080, 45.080], ["M9", 299.080, 51.080], ["M9", 299.080, 57.080], ["M9", 307.080, 95.080], ["M9", 307.080, 101.080], ["M9", 307.080, 107.080], ["M9", 299.080, 95.080], ["M9", 299.080, 101.080], ["M9", 299.080, 107.080], ["M9", 307.080, 145.080], ["M9", 307.080, 151.080], ["M9", 307.080, 157.080], ["M9", 299.080, 145.080], ["M9", 299.080, 151.080], ["M9", 299.080, 157.080], ["M9", 307.080, 195.080], ["M9", 307.080, 201.080], ["M9", 307.080, 207.080], ["M9", 299.080, 195.080], ["M9", 299.080, 201.080], ["M9", 299.080, 207.080], ["M9", 307.080, 245.080], ["M9", 307.080, 251.080], ["M9", 307.080, 257.080], ["M9", 299.080, 245.080], ["M9", 299.080, 251.080], ["M9", 299.080, 257.080], ["M9", 307.080, 295.080], ["M9", 307.080, 301.080], ["M9", 307.080, 307.080], ["M9", 299.080, 295.080], ["M9", 299.080, 301.080], ["M9", 299.080, 307.080], ["M9", 307.080, 345.080], ["M9", 307.080, 351.080], ["M9", 307.080, 357.080], ["M9", 299.080, 345.080], ["M9", 299.080, 351.080], ["M9", 299.080, 357.080], ["M9", 307.080, 395.080], ["M9", 307.080, 401.080], ["M9", 307.080, 407.080], ["M9", 299.080, 395.080], ["M9", 299.080, 401.080], ["M9", 299.080, 407.080], ["M9", 307.080, 445.080], ["M9", 307.080, 451.080], ["M9", 307.080, 457.080], ["M9", 299.080, 445.080], ["M9", 299.080, 451.080], ["M9", 299.080, 457.080], ["M9", 307.080, 495.080], ["M9", 307.080, 501.080], ["M9", 307.080, 507.080], ["M9", 299.080, 495.080], ["M9", 299.080, 501.080], ["M9", 299.080, 507.080], ["M9", 307.080, 545.080], ["M9", 307.080, 551.080], ["M9", 307.080, 557.080], ["M9", 299.080, 545.080], ["M9", 299.080, 551.080], ["M9", 299.080, 557.080], ["M9", 355.080, 45.080], ["M9", 355.080, 51.080], ["M9", 355.080, 57.080], ["M9", 347.080, 45.080], ["M9", 347.080, 51.080], ["M9", 347.080, 57.080], ["M9", 355.080, 95.080], ["M9", 355.080, 101.080], ["M9", 355.080, 107.080], ["M9", 347.080, 95.080], ["M9", 347.080, 101.080], ["M9", 347.080, 107.080], ["M9", 355.080, 145.080], ["M9", 355.080, 151.080], ["M9", 355.080, 157.080], ["M9", 347.080, 145.080], ["M9", 347.080, 151.080], ["M9", 347.080, 157.080], ["M9", 355.080, 195.080], ["M9", 355.080, 201.080], ["M9", 355.080, 207.080], ["M9", 347.080, 195.080], ["M9", 347.080, 201.080], ["M9", 347.080, 207.080], ["M9", 355.080, 245.080], ["M9", 355.080, 251.080], ["M9", 355.080, 257.080], ["M9", 347.080, 245.080], ["M9", 347.080, 251.080], ["M9", 347.080, 257.080], ["M9", 355.080, 295.080], ["M9", 355.080, 301.080], ["M9", 355.080, 307.080], ["M9", 347.080, 295.080], ["M9", 347.080, 301.080], ["M9", 347.080, 307.080], ["M9", 355.080, 345.080], ["M9", 355.080, 351.080], ["M9", 355.080, 357.080], ["M9", 347.080, 345.080], ["M9", 347.080, 351.080], ["M9", 347.080, 357.080], ["M9", 355.080, 395.080], ["M9", 355.080, 401.080], ["M9", 355.080, 407.080], ["M9", 347.080, 395.080], ["M9", 347.080, 401.080], ["M9", 347.080, 407.080], ["M9", 355.080, 445.080], ["M9", 355.080, 451.080], ["M9", 355.080, 457.080], ["M9", 347.080, 445.080], ["M9", 347.080, 451.080], ["M9", 347.080, 457.080], ["M9", 355.080, 495.080], ["M9", 355.080, 501.080], ["M9", 355.080, 507.080], ["M9", 347.080, 495.080], ["M9", 347.080, 501.080], ["M9", 347.080, 507.080], ["M9", 355.080, 545.080], ["M9", 355.080, 551.080], ["M9", 355.080, 557.080], ["M9", 347.080, 545.080], ["M9", 347.080, 551.080], ["M9", 347.080, 557.080], ["M9", 403.080, 45.080], ["M9", 403.080, 51.080], ["M9", 403.080, 57.080], ["M9", 395.080, 45.080], ["M9", 395.080, 51.080], ["M9", 395.080, 57.080], ["M9", 403.080, 95.080], ["M9", 403.080, 101.080], ["M9", 403.080, 107.080], ["M9", 395.080, 95.080], ["M9", 395.080, 101.080], ["M9", 395.080, 107.080], ["M9", 403.080, 145.080], ["M9", 403.080, 151.080], ["M9", 403.080, 157.080], ["M9", 395.080, 145.080], ["M9", 395.080, 151.080], ["M9", 395.080, 157.080], ["M9", 403.080, 195.080], ["M9", 403.080, 201.080], ["M9", 403.080, 207.080], ["M9", 395.080, 195.080], ["M9", 395.080, 201.080], ["M9", 395.080, 207.080], ["M9", 403.080, 245.080], ["M9", 403.080, 251.080], ["M9", 403.080, 257.080], ["M9", 395.080, 245.080], ["M9", 395.080, 251.080], ["M9", 395.080, 257.080], ["M9", 403.080, 295.080], ["M9", 403.080, 301.080], ["M9", 403.080, 307.080], ["M9", 395.080, 295.080], ["M9", 395.080, 301.080], ["M9", 395.080, 307.080], ["M9", 403.080, 345.080], ["M9", 403.080, 351.080], ["M9", 403.080, 357.080], ["M9", 395.080, 345.080], ["M9", 395.080, 351.080], ["M9", 395.080, 357.080], ["M9", 403.080, 395.080], ["M9", 403.080, 401.080], ["M9", 403.080, 407.080], ["M9", 395.080, 395.080], ["M9", 395.080, 401.080], ["M9", 395.080, 407.080], ["M9", 403.080, 445.080], ["M9", 403.080, 451.080], ["M9", 403.080, 457.080], ["M9", 395.080, 445.080], ["M9", 395.080, 451.080], ["M9", 395.080, 457.080], ["M9", 403.080, 495.080], ["M9", 403.080, 501.080], ["M9", 403.080, 507.080], ["M9", 395.080, 495.080], ["M9", 395.080, 501.080], ["M9", 395.080, 507.080], ["M9", 403.080, 545.080], ["M9", 403.080, 551.080], ["M9", 403.080, 557.080], ["M9", 395.080, 545.080], ["M9", 395.080, 551.080], ["M9", 395.080, 557.080], ["M9", 459.080, 45.080], ["M9", 459.080, 51.080], ["M9", 459.080, 57.080], ["M9", 451.080, 45.080], ["M9", 451.080, 51.080], ["M9", 451.080, 57.080], ["M9", 443.080, 45.080], ["M9", 443.080, 51.080], ["M9", 443.080, 57.080], ["M9", 459.080, 95.080], ["M9", 459.080, 101.080], ["M9", 459.080, 107.080], ["M9", 451.080, 95.080], ["M9", 451.080, 101.080], ["M9", 451.080, 107.080], ["M9", 443.080, 95.080], ["M9", 443.080, 101.080], ["M9", 443.080, 107.080], ["M9", 459.080, 145.080], ["M9", 459.080, 151.080], ["M9", 459.080, 157.080], ["M9", 451.080, 145.080], ["M9", 451.080, 151.080], ["M9", 451.080, 157.080], ["M9", 443.080, 145.080], ["M9", 443.080, 151.080], ["M9", 443.080, 157.080], ["M9", 459.080, 195.080], ["M9", 459.080, 201.080], ["M9", 459.080, 207.080], ["M9", 451.080, 195.080], ["M9", 451.080, 201.080], ["M9", 451.080, 207.080], ["M9", 443.080, 195.080], ["M9", 443.080, 201.080], ["M9", 443.080, 207.080], ["M9", 459.080, 245.080], ["M9", 459.080, 251.080], ["M9", 459.080, 257.080], ["M9", 451.080, 245.080], ["M9", 451.080, 251.080], ["M9", 451.080, 257.080], ["M9", 443.080, 245.080], ["M9", 443.080, 251.080], ["M9", 443.080, 257.080], ["M9", 459.080, 295.080], ["M9", 459.080, 301.080], ["M9", 459.080, 307.080], ["M9", 451.080, 295.080], ["M9", 451.080, 301.080], ["M9", 451.080, 307.080], ["M9", 443.080, 295.080], ["M9", 443.080, 301.080], ["M9", 443.080, 307.080], ["M9", 459.080, 345.080], ["M9", 459.080, 351.080], ["M9", 459.080, 357.080], ["M9", 451.080, 345.080], ["M9", 451.080, 351.080], ["M9", 451.080, 357.080], ["M9", 443.080, 345.080], ["M9", 443.080, 351.080], ["M9", 443.080, 357.080], ["M9", 459.080, 395.080], ["M9", 459.080, 401.080], ["M9", 459.080, 407.080], ["M9", 451.080, 395.080], ["M9", 451.080, 401.080], ["M9", 451.080, 407.080], ["M9", 443.080, 395.080], ["M9", 443.080, 401.080], ["M9", 443.080, 407.080], ["M9", 459.080, 445.080], ["M9", 459.080, 451.080], ["M9", 459.080, 457.080], ["M9", 451.080, 445.080], ["M9", 451.080, 451.080], ["M9", 451.080, 457.080], ["M9", 443.080, 445.080], ["M9", 443.080, 451.080], ["M9", 443.080, 457.080], ["M9", 459.080, 495.080], ["M9", 459.080, 501.080], ["M9", 459.080, 507.080], ["M9", 451.080, 495.080], ["M9", 451.080, 501.080], ["M9", 451.080, 507.080], ["M9", 443.080, 495.080], ["M9", 443.080, 501.080], ["M9", 443.080, 507.080], ["M9", 459.080, 545.080], ["M9", 459.080, 551.080], ["M9", 459.080, 557.080], ["M9", 451.080, 545.080], ["M9", 451.080, 551.080], ["M9", 451.080, 557.080], ["M9", 443.080, 545.080], ["M9", 443.080, 551.080], ["M9", 443.080, 557.080], ["M9", 507.080, 45.080], ["M9", 507.080, 51.080], ["M9", 507.080, 57.080], ["M9", 499.080, 45.080], ["M9", 499.080, 51.080], ["M9", 499.080, 57.080], ["M9", 507.080, 95.080], ["M9", 507.080, 101.080], ["M9", 507.080, 107.080], ["M9", 499.080, 95.080], ["M9", 499.080, 101.080], ["M9", 499.080, 107.080], ["M9", 507.080, 145.080], ["M9", 507.080, 151.080], ["M9", 507.080, 157.080], ["M9", 499.080, 145.080], ["M9", 499.080, 151.080], ["M9", 499.080, 157.080], ["M9", 507.080, 195.080], ["M9", 507.080, 201.080], ["M9", 507.080, 207.080], ["M9", 499.080, 195.080], ["M9", 499.080, 201.080], ["M9", 499.080, 207.080], ["M9", 507.080, 245.080], ["M9", 507.080, 251.080], ["M9", 507.080, 257.080], ["M9", 499.080, 245.080], ["M9", 499.080, 251.080], ["M9", 499.080, 257.080], ["M9", 507.080, 295.080], ["M9", 507.080, 301.080], ["M9", 507.080, 307.080], ["M9", 499.080, 295.080], ["M9", 499.080, 301.080], ["M9", 499.080, 307.080], ["M9", 507.080, 345.080], ["M9", 507.080, 351.080], ["M9", 507.080, 357.080], ["M9", 499.080, 345.080], ["M9", 499.080, 351.080], ["M9", 499.080, 357.080], ["M9", 507.080, 395.080], ["M9", 507.080, 401.080], ["M9", 507.080, 407.080], ["M9", 499.080, 395.080], ["M9", 499.080, 401.080], ["M9", 499.080, 407.080], ["M9", 507.080, 445.080], ["M9", 507.080, 451.080], ["M9", 507.080, 457.080], ["M9", 499.080, 445.080], ["M9", 499.080, 451.080], ["M9", 499.080, 457.080], ["M9", 507.080, 495.080], ["M9", 507.080, 501.080], ["M9", 507.080, 507.080], ["M9", 499.080, 495.080], ["M9", 499.080, 501.080], ["M9", 499.080, 507.080], ["M9", 507.080, 545.080], ["M9", 507.080, 551.080], ["M9", 507.080, 557.080], ["M9", 499.080, 545.080], ["M9", 499.080, 551.080], ["M9", 499.080, 557.080], ["M9", 555.080, 45.080], ["M9", 555.080, 51.080], ["M9", 555.080, 57.080], ["M9", 547.080, 45.080], ["M9", 547.080, 51.080], ["M9", 547.080, 57.080], ["M9", 555.080, 95.080], ["M9", 555.080, 101.080], ["M9", 555.080, 107.080], ["M9", 547.080, 95.080], ["M9", 547.080, 101.080], ["M9", 547.080, 107.080], ["M9", 555.080, 145.080], ["M9", 555.080, 151.080], ["M9", 555.080, 157.080], ["M9", 547.080, 145.080], ["M9", 547.080, 151.080], ["M9", 547.080, 157.080], ["M9", 555.080, 195.080], ["M9", 555.080, 201.080], ["M9", 555.080, 207.080], ["M9", 547.080, 195.080], ["M9", 547.080, 201.080], ["M9", 547.080, 207.080], ["M9", 555.080, 245.080], ["M9", 555.080, 251.080], ["M9", 555.080, 257.080], ["M9", 547.080, 245.080], ["M9", 547.080, 251.080], ["M9", 547.080, 257.080], ["M9", 555.080, 295.080], ["M9", 555.080, 301.080], ["M9", 555.080, 307.080], ["M9", 547.080, 295.080], ["M9", 547.080, 301.080], ["M9", 547.080, 307.080], ["M9", 555.080, 345.080], ["M9", 555.080, 351.080], ["M9", 555.080, 357.080], ["M9", 547.080, 345.080], ["M9", 547.080, 351.080], ["M9", 547.080, 357.080], ["M9", 555.080, 395.080], ["M9", 555.080, 401.080], ["M9", 555.080, 407.080], ["M9", 547.080, 395.080], ["M9", 547.080, 401.080], ["M9", 547.080, 407.080], ["M9", 555.080, 445.080], ["M9", 555.080, 451.080], ["M9", 555.080, 457.080], ["M9", 547.080, 445.080], ["M9", 547.080, 451.080], ["M9", 547.080, 457.080], ["M9", 555.080, 495.080], ["M9", 555.080, 501.080], ["M9", 555.080, 507.080], ["M9", 547.080, 495.080], ["M9", 547.080, 501.080], ["M9", 547.080, 507.080], ["M9", 555.080, 545.080], ["M9", 555.080, 551.080], ["M9", 555.080, 557.080], ["M9", 547.080, 545.080], ["M9", 547.080, 551.080], ["M9", 547.080, 557.080]]
sources.VDDPLL = [["M9", 28.048, 37.000]]
sources.VSSPLL = [["M9", 32.016, 37.000]]
