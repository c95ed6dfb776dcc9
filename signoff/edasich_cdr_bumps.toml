# Bump feed points for the drop analysis, written by flow/bumps.tcl from the top's grid
[power.sources]
VDD = [
    ["M9", 13.880, 19.000],
    ["M9", 13.880, 25.000],
    ["M9", 13.880, 31.000],
    ["M9", 13.880, 69.000],
    ["M9", 13.880, 75.000],
    ["M9", 13.880, 81.000],
    ["M9", 13.880, 119.000],
    ["M9", 13.880, 125.000],
    ["M9", 13.880, 131.000],
    ["M9", 13.880, 169.000],
    ["M9", 13.880, 175.000],
    ["M9", 13.880, 181.000],
    ["M9", 13.880, 219.000],
    ["M9", 13.880, 225.000],
    ["M9", 13.880, 231.000],
    ["M9", 13.880, 269.000],
    ["M9", 13.880, 275.000],
    ["M9", 13.880, 281.000],
    ["M9", 13.880, 319.000],
    ["M9", 13.880, 325.000],
    ["M9", 13.880, 331.000],
    ["M9", 13.880, 369.000],
    ["M9", 13.880, 375.000],
    ["M9", 13.880, 381.000],
    ["M9", 13.880, 419.000],
    ["M9", 13.880, 425.000],
    ["M9", 13.880, 431.000],
    ["M9", 13.880, 469.000],
    ["M9", 13.880, 475.000],
    ["M9", 13.880, 481.000],
    ["M9", 13.880, 519.000],
    ["M9", 13.880, 525.000],
    ["M9", 13.880, 531.000],
    ["M9", 57.080, 19.000],
    ["M9", 57.080, 25.000],
    ["M9", 57.080, 31.000],
    ["M9", 57.080, 69.000],
    ["M9", 57.080, 75.000],
    ["M9", 57.080, 81.000],
    ["M9", 57.080, 119.000],
    ["M9", 57.080, 125.000],
    ["M9", 57.080, 131.000],
    ["M9", 57.080, 169.000],
    ["M9", 57.080, 175.000],
    ["M9", 57.080, 181.000],
    ["M9", 57.080, 219.000],
    ["M9", 57.080, 225.000],
    ["M9", 57.080, 231.000],
    ["M9", 57.080, 269.000],
    ["M9", 57.080, 275.000],
    ["M9", 57.080, 281.000],
    ["M9", 57.080, 319.000],
    ["M9", 57.080, 325.000],
    ["M9", 57.080, 331.000],
    ["M9", 57.080, 369.000],
    ["M9", 57.080, 375.000],
    ["M9", 57.080, 381.000],
    ["M9", 57.080, 419.000],
    ["M9", 57.080, 425.000],
    ["M9", 57.080, 431.000],
    ["M9", 57.080, 469.000],
    ["M9", 57.080, 475.000],
    ["M9", 57.080, 481.000],
    ["M9", 57.080, 519.000],
    ["M9", 57.080, 525.000],
    ["M9", 57.080, 531.000],
    ["M9", 100.280, 19.000],
    ["M9", 100.280, 25.000],
    ["M9", 100.280, 31.000],
    ["M9", 100.280, 69.000],
    ["M9", 100.280, 75.000],
    ["M9", 100.280, 81.000],
    ["M9", 100.280, 119.000],
    ["M9", 100.280, 125.000],
    ["M9", 100.280, 131.000],
    ["M9", 100.280, 169.000],
    ["M9", 100.280, 175.000],
    ["M9", 100.280, 181.000],
    ["M9", 100.280, 219.000],
    ["M9", 100.280, 225.000],
    ["M9", 100.280, 231.000],
    ["M9", 100.280, 269.000],
    ["M9", 100.280, 275.000],
    ["M9", 100.280, 281.000],
    ["M9", 100.280, 319.000],
    ["M9", 100.280, 325.000],
    ["M9", 100.280, 331.000],
    ["M9", 100.280, 369.000],
    ["M9", 100.280, 375.000],
    ["M9", 100.280, 381.000],
    ["M9", 100.280, 419.000],
    ["M9", 100.280, 425.000],
    ["M9", 100.280, 431.000],
    ["M9", 100.280, 469.000],
    ["M9", 100.280, 475.000],
    ["M9", 100.280, 481.000],
    ["M9", 100.280, 519.000],
    ["M9", 100.280, 525.000],
    ["M9", 100.280, 531.000],
    ["M9", 143.480, 19.000],
    ["M9", 143.480, 25.000],
    ["M9", 143.480, 31.000],
    ["M9", 143.480, 69.000],
    ["M9", 143.480, 75.000],
    ["M9", 143.480, 81.000],
    ["M9", 143.480, 119.000],
    ["M9", 143.480, 125.000],
    ["M9", 143.480, 131.000],
    ["M9", 143.480, 169.000],
    ["M9", 143.480, 175.000],
    ["M9", 143.480, 181.000],
    ["M9", 143.480, 219.000],
    ["M9", 143.480, 225.000],
    ["M9", 143.480, 231.000],
    ["M9", 143.480, 269.000],
    ["M9", 143.480, 275.000],
    ["M9", 143.480, 281.000],
    ["M9", 143.480, 319.000],
    ["M9", 143.480, 325.000],
    ["M9", 143.480, 331.000],
    ["M9", 143.480, 369.000],
    ["M9", 143.480, 375.000],
    ["M9", 143.480, 381.000],
    ["M9", 143.480, 419.000],
    ["M9", 143.480, 425.000],
    ["M9", 143.480, 431.000],
    ["M9", 143.480, 469.000],
    ["M9", 143.480, 475.000],
    ["M9", 143.480, 481.000],
    ["M9", 143.480, 519.000],
    ["M9", 143.480, 525.000],
    ["M9", 143.480, 531.000],
    ["M9", 165.080, 19.000],
    ["M9", 165.080, 25.000],
    ["M9", 165.080, 31.000],
    ["M9", 165.080, 69.000],
    ["M9", 165.080, 75.000],
    ["M9", 165.080, 81.000],
    ["M9", 165.080, 119.000],
    ["M9", 165.080, 125.000],
    ["M9", 165.080, 131.000],
    ["M9", 165.080, 169.000],
    ["M9", 165.080, 175.000],
    ["M9", 165.080, 181.000],
    ["M9", 165.080, 219.000],
    ["M9", 165.080, 225.000],
    ["M9", 165.080, 231.000],
    ["M9", 165.080, 269.000],
    ["M9", 165.080, 275.000],
    ["M9", 165.080, 281.000],
    ["M9", 165.080, 319.000],
    ["M9", 165.080, 325.000],
    ["M9", 165.080, 331.000],
    ["M9", 165.080, 369.000],
    ["M9", 165.080, 375.000],
    ["M9", 165.080, 381.000],
    ["M9", 165.080, 419.000],
    ["M9", 165.080, 425.000],
    ["M9", 165.080, 431.000],
    ["M9", 165.080, 469.000],
    ["M9", 165.080, 475.000],
    ["M9", 165.080, 481.000],
    ["M9", 165.080, 519.000],
    ["M9", 165.080, 525.000],
    ["M9", 165.080, 531.000],
]
VSS = [
    ["M9", 3.080, 44.000],
    ["M9", 3.080, 50.000],
    ["M9", 3.080, 56.000],
    ["M9", 3.080, 94.000],
    ["M9", 3.080, 100.000],
    ["M9", 3.080, 106.000],
    ["M9", 3.080, 144.000],
    ["M9", 3.080, 150.000],
    ["M9", 3.080, 156.000],
    ["M9", 3.080, 194.000],
    ["M9", 3.080, 200.000],
    ["M9", 3.080, 206.000],
    ["M9", 3.080, 244.000],
    ["M9", 3.080, 250.000],
    ["M9", 3.080, 256.000],
    ["M9", 3.080, 294.000],
    ["M9", 3.080, 300.000],
    ["M9", 3.080, 306.000],
    ["M9", 3.080, 344.000],
    ["M9", 3.080, 350.000],
    ["M9", 3.080, 356.000],
    ["M9", 3.080, 394.000],
    ["M9", 3.080, 400.000],
    ["M9", 3.080, 406.000],
    ["M9", 3.080, 444.000],
    ["M9", 3.080, 450.000],
    ["M9", 3.080, 456.000],
    ["M9", 3.080, 494.000],
    ["M9", 3.080, 500.000],
    ["M9", 3.080, 506.000],
    ["M9", 46.280, 44.000],
    ["M9", 46.280, 50.000],
    ["M9", 46.280, 56.000],
    ["M9", 46.280, 94.000],
    ["M9", 46.280, 100.000],
    ["M9", 46.280, 106.000],
    ["M9", 46.280, 144.000],
    ["M9", 46.280, 150.000],
    ["M9", 46.280, 156.000],
    ["M9", 46.280, 194.000],
    ["M9", 46.280, 200.000],
    ["M9", 46.280, 206.000],
    ["M9", 46.280, 244.000],
    ["M9", 46.280, 250.000],
    ["M9", 46.280, 256.000],
    ["M9", 46.280, 294.000],
    ["M9", 46.280, 300.000],
    ["M9", 46.280, 306.000],
    ["M9", 46.280, 344.000],
    ["M9", 46.280, 350.000],
    ["M9", 46.280, 356.000],
    ["M9", 46.280, 394.000],
    ["M9", 46.280, 400.000],
    ["M9", 46.280, 406.000],
    ["M9", 46.280, 444.000],
    ["M9", 46.280, 450.000],
    ["M9", 46.280, 456.000],
    ["M9", 46.280, 494.000],
    ["M9", 46.280, 500.000],
    ["M9", 46.280, 506.000],
    ["M9", 89.480, 44.000],
    ["M9", 89.480, 50.000],
    ["M9", 89.480, 56.000],
    ["M9", 89.480, 94.000],
    ["M9", 89.480, 100.000],
    ["M9", 89.480, 106.000],
    ["M9", 89.480, 144.000],
    ["M9", 89.480, 150.000],
    ["M9", 89.480, 156.000],
    ["M9", 89.480, 194.000],
    ["M9", 89.480, 200.000],
    ["M9", 89.480, 206.000],
    ["M9", 89.480, 244.000],
    ["M9", 89.480, 250.000],
    ["M9", 89.480, 256.000],
    ["M9", 89.480, 294.000],
    ["M9", 89.480, 300.000],
    ["M9", 89.480, 306.000],
    ["M9", 89.480, 344.000],
    ["M9", 89.480, 350.000],
    ["M9", 89.480, 356.000],
    ["M9", 89.480, 394.000],
    ["M9", 89.480, 400.000],
    ["M9", 89.480, 406.000],
    ["M9", 89.480, 444.000],
    ["M9", 89.480, 450.000],
    ["M9", 89.480, 456.000],
    ["M9", 89.480, 494.000],
    ["M9", 89.480, 500.000],
    ["M9", 89.480, 506.000],
    ["M9", 132.680, 44.000],
    ["M9", 132.680, 50.000],
    ["M9", 132.680, 56.000],
    ["M9", 132.680, 94.000],
    ["M9", 132.680, 100.000],
    ["M9", 132.680, 106.000],
    ["M9", 132.680, 144.000],
    ["M9", 132.680, 150.000],
    ["M9", 132.680, 156.000],
    ["M9", 132.680, 194.000],
    ["M9", 132.680, 200.000],
    ["M9", 132.680, 206.000],
    ["M9", 132.680, 244.000],
    ["M9", 132.680, 250.000],
    ["M9", 132.680, 256.000],
    ["M9", 132.680, 294.000],
    ["M9", 132.680, 300.000],
    ["M9", 132.680, 306.000],
    ["M9", 132.680, 344.000],
    ["M9", 132.680, 350.000],
    ["M9", 132.680, 356.000],
    ["M9", 132.680, 394.000],
    ["M9", 132.680, 400.000],
    ["M9", 132.680, 406.000],
    ["M9", 132.680, 444.000],
    ["M9", 132.680, 450.000],
    ["M9", 132.680, 456.000],
    ["M9", 132.680, 494.000],
    ["M9", 132.680, 500.000],
    ["M9", 132.680, 506.000],
    ["M9", 154.280, 44.000],
    ["M9", 154.280, 50.000],
    ["M9", 154.280, 56.000],
    ["M9", 154.280, 94.000],
    ["M9", 154.280, 100.000],
    ["M9", 154.280, 106.000],
    ["M9", 154.280, 144.000],
    ["M9", 154.280, 150.000],
    ["M9", 154.280, 156.000],
    ["M9", 154.280, 194.000],
    ["M9", 154.280, 200.000],
    ["M9", 154.280, 206.000],
    ["M9", 154.280, 244.000],
    ["M9", 154.280, 250.000],
    ["M9", 154.280, 256.000],
    ["M9", 154.280, 294.000],
    ["M9", 154.280, 300.000],
    ["M9", 154.280, 306.000],
    ["M9", 154.280, 344.000],
    ["M9", 154.280, 350.000],
    ["M9", 154.280, 356.000],
    ["M9", 154.280, 394.000],
    ["M9", 154.280, 400.000],
    ["M9", 154.280, 406.000],
    ["M9", 154.280, 444.000],
    ["M9", 154.280, 450.000],
    ["M9", 154.280, 456.000],
    ["M9", 154.280, 494.000],
    ["M9", 154.280, 500.000],
    ["M9", 154.280, 506.000],
    ["M9", 175.880, 44.000],
    ["M9", 175.880, 50.000],
    ["M9", 175.880, 56.000],
    ["M9", 175.880, 94.000],
    ["M9", 175.880, 100.000],
    ["M9", 175.880, 106.000],
    ["M9", 175.880, 144.000],
    ["M9", 175.880, 150.000],
    ["M9", 175.880, 156.000],
    ["M9", 175.880, 194.000],
    ["M9", 175.880, 200.000],
    ["M9", 175.880, 206.000],
    ["M9", 175.880, 244.000],
    ["M9", 175.880, 250.000],
    ["M9", 175.880, 256.000],
    ["M9", 175.880, 294.000],
    ["M9", 175.880, 300.000],
    ["M9", 175.880, 306.000],
    ["M9", 175.880, 344.000],
    ["M9", 175.880, 350.000],
    ["M9", 175.880, 356.000],
    ["M9", 175.880, 394.000],
    ["M9", 175.880, 400.000],
    ["M9", 175.880, 406.000],
    ["M9", 175.880, 444.000],
    ["M9", 175.880, 450.000],
    ["M9", 175.880, 456.000],
    ["M9", 175.880, 494.000],
    ["M9", 175.880, 500.000],
    ["M9", 175.880, 506.000],
]
