[power]
sources.VDD = [["M9", 31.080, 19.185], ["M9", 31.080, 25.185], ["M9", 31.080, 31.185], ["M9", 23.080, 19.185], ["M9", 23.080, 25.185], ["M9", 23.080, 31.185], ["M9", 31.080, 99.185], ["M9", 31.080, 105.185], ["M9", 31.080, 111.185], ["M9", 23.080, 99.185], ["M9", 23.080, 105.185], ["M9", 23.080, 111.185], ["M9", 71.080, 59.185], ["M9", 71.080, 65.185], ["M9", 71.080, 71.185], ["M9", 63.080, 59.185], ["M9", 63.080, 65.185], ["M9", 63.080, 71.185], ["M9", 71.080, 139.185], ["M9", 71.080, 145.185], ["M9", 71.080, 151.185], ["M9", 63.080, 139.185], ["M9", 63.080, 145.185], ["M9", 63.080, 151.185], ["M9", 111.080, 19.185], ["M9", 111.080, 25.185], ["M9", 111.080, 31.185], ["M9", 103.080, 19.185], ["M9", 103.080, 25.185], ["M9", 103.080, 31.185], ["M9", 111.080, 99.185], ["M9", 111.080, 105.185], ["M9", 111.080, 111.185], ["M9", 103.080, 99.185], ["M9", 103.080, 105.185], ["M9", 103.080, 111.185], ["M9", 151.080, 59.185], ["M9", 151.080, 65.185], ["M9", 151.080, 71.185], ["M9", 143.080, 59.185], ["M9", 143.080, 65.185], ["M9", 143.080, 71.185], ["M9", 151.080, 139.185], ["M9", 151.080, 145.185], ["M9", 151.080, 151.185], ["M9", 143.080, 139.185], ["M9", 143.080, 145.185], ["M9", 143.080, 151.185], ["M9", 191.080, 19.185], ["M9", 191.080, 25.185], ["M9", 191.080, 31.185], ["M9", 183.080, 19.185], ["M9", 183.080, 25.185], ["M9", 183.080, 31.185], ["M9", 191.080, 99.185], ["M9", 191.080, 105.185], ["M9", 191.080, 111.185], ["M9", 183.080, 99.185], ["M9", 183.080, 105.185], ["M9", 183.080, 111.185], ["M9", 231.080, 59.185], ["M9", 231.080, 65.185], ["M9", 231.080, 71.185], ["M9", 223.080, 59.185], ["M9", 223.080, 65.185], ["M9", 223.080, 71.185], ["M9", 231.080, 139.185], ["M9", 231.080, 145.185], ["M9", 231.080, 151.185], ["M9", 223.080, 139.185], ["M9", 223.080, 145.185], ["M9", 223.080, 151.185]]
sources.VSS = [["M9", 35.080, 59.185], ["M9", 35.080, 65.185], ["M9", 35.080, 71.185], ["M9", 27.080, 59.185], ["M9", 27.080, 65.185], ["M9", 27.080, 71.185], ["M9", 19.080, 59.185], ["M9", 19.080, 65.185], ["M9", 19.080, 71.185], ["M9", 35.080, 139.185], ["M9", 35.080, 145.185], ["M9", 35.080, 151.185], ["M9", 27.080, 139.185], ["M9", 27.080, 145.185], ["M9", 27.080, 151.185], ["M9", 19.080, 139.185], ["M9", 19.080, 145.185], ["M9", 19.080, 151.185], ["M9", 75.080, 19.185], ["M9", 75.080, 25.185], ["M9", 75.080, 31.185], ["M9", 67.080, 19.185], ["M9", 67.080, 25.185], ["M9", 67.080, 31.185], ["M9", 59.080, 19.185], ["M9", 59.080, 25.185], ["M9", 59.080, 31.185], ["M9", 75.080, 99.185], ["M9", 75.080, 105.185], ["M9", 75.080, 111.185], ["M9", 67.080, 99.185], ["M9", 67.080, 105.185], ["M9", 67.080, 111.185], ["M9", 59.080, 99.185], ["M9", 59.080, 105.185], ["M9", 59.080, 111.185], ["M9", 115.080, 59.185], ["M9", 115.080, 65.185], ["M9", 115.080, 71.185], ["M9", 107.080, 59.185], ["M9", 107.080, 65.185], ["M9", 107.080, 71.185], ["M9", 99.080, 59.185], ["M9", 99.080, 65.185], ["M9", 99.080, 71.185], ["M9", 115.080, 139.185], ["M9", 115.080, 145.185], ["M9", 115.080, 151.185], ["M9", 107.080, 139.185], ["M9", 107.080, 145.185], ["M9", 107.080, 151.185], ["M9", 99.080, 139.185], ["M9", 99.080, 145.185], ["M9", 99.080, 151.185], ["M9", 155.080, 19.185], ["M9", 155.080, 25.185], ["M9", 155.080, 31.185], ["M9", 147.080, 19.185], ["M9", 147.080, 25.185], ["M9", 147.080, 31.185], ["M9", 139.080, 19.185], ["M9", 139.080, 25.185], ["M9", 139.080, 31.185], ["M9", 155.080, 99.185], ["M9", 155.080, 105.185], ["M9", 155.080, 111.185], ["M9", 147.080, 99.185], ["M9", 147.080, 105.185], ["M9", 147.080, 111.185], ["M9", 139.080, 99.185], ["M9", 139.080, 105.185], ["M9", 139.080, 111.185], ["M9", 195.080, 59.185], ["M9", 195.080, 65.185], ["M9", 195.080, 71.185], ["M9", 187.080, 59.185], ["M9", 187.080, 65.185], ["M9", 187.080, 71.185], ["M9", 179.080, 59.185], ["M9", 179.080, 65.185], ["M9", 179.080, 71.185], ["M9", 195.080, 139.185], ["M9", 195.080, 145.185], ["M9", 195.080, 151.185], ["M9", 187.080, 139.185], ["M9", 187.080, 145.185], ["M9", 187.080, 151.185], ["M9", 179.080, 139.185], ["M9", 179.080, 145.185], ["M9", 179.080, 151.185], ["M9", 235.080, 19.185], ["M9", 235.080, 25.185], ["M9", 235.080, 31.185], ["M9", 227.080, 19.185], ["M9", 227.080, 25.185], ["M9", 227.080, 31.185], ["M9", 219.080, 19.185], ["M9", 219.080, 25.185], ["M9", 219.080, 31.185], ["M9", 235.080, 99.185], ["M9", 235.080, 105.185], ["M9", 235.080, 111.185], ["M9", 227.080, 99.185], ["M9", 227.080, 105.185], ["M9", 227.080, 111.185], ["M9", 219.080, 99.185], ["M9", 219.080, 105.185], ["M9", 219.080, 111.185]]
