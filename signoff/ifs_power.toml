[power]
sources.VDD = [["M9", 15.080, 19.860], ["M9", 15.080, 25.860], ["M9", 15.080, 31.860], ["M9", 7.080, 19.860], ["M9", 7.080, 25.860], ["M9", 7.080, 31.860], ["M9", 15.080, 99.860], ["M9", 15.080, 105.860], ["M9", 15.080, 111.860], ["M9", 7.080, 99.860], ["M9", 7.080, 105.860], ["M9", 7.080, 111.860], ["M9", 55.080, 59.860], ["M9", 55.080, 65.860], ["M9", 55.080, 71.860], ["M9", 47.080, 59.860], ["M9", 47.080, 65.860], ["M9", 47.080, 71.860], ["M9", 55.080, 139.860], ["M9", 55.080, 145.860], ["M9", 55.080, 151.860], ["M9", 47.080, 139.860], ["M9", 47.080, 145.860], ["M9", 47.080, 151.860], ["M9", 95.080, 19.860], ["M9", 95.080, 25.860], ["M9", 95.080, 31.860], ["M9", 87.080, 19.860], ["M9", 87.080, 25.860], ["M9", 87.080, 31.860], ["M9", 95.080, 99.860], ["M9", 95.080, 105.860], ["M9", 95.080, 111.860], ["M9", 87.080, 99.860], ["M9", 87.080, 105.860], ["M9", 87.080, 111.860], ["M9", 135.080, 59.860], ["M9", 135.080, 65.860], ["M9", 135.080, 71.860], ["M9", 127.080, 59.860], ["M9", 127.080, 65.860], ["M9", 127.080, 71.860], ["M9", 135.080, 139.860], ["M9", 135.080, 145.860], ["M9", 135.080, 151.860], ["M9", 127.080, 139.860], ["M9", 127.080, 145.860], ["M9", 127.080, 151.860], ["M9", 175.080, 19.860], ["M9", 175.080, 25.860], ["M9", 175.080, 31.860], ["M9", 167.080, 19.860], ["M9", 167.080, 25.860], ["M9", 167.080, 31.860], ["M9", 175.080, 99.860], ["M9", 175.080, 105.860], ["M9", 175.080, 111.860], ["M9", 167.080, 99.860], ["M9", 167.080, 105.860], ["M9", 167.080, 111.860], ["M9", 215.080, 59.860], ["M9", 215.080, 65.860], ["M9", 215.080, 71.860], ["M9", 207.080, 59.860], ["M9", 207.080, 65.860], ["M9", 207.080, 71.860], ["M9", 215.080, 139.860], ["M9", 215.080, 145.860], ["M9", 215.080, 151.860], ["M9", 207.080, 139.860], ["M9", 207.080, 145.860], ["M9", 207.080, 151.860], ["M9", 255.080, 19.860], ["M9", 255.080, 25.860], ["M9", 255.080, 31.860], ["M9", 247.080, 19.860], ["M9", 247.080, 25.860], ["M9", 247.080, 31.860], ["M9", 255.080, 99.860], ["M9", 255.080, 105.860], ["M9", 255.080, 111.860], ["M9", 247.080, 99.860], ["M9", 247.080, 105.860], ["M9", 247.080, 111.860]]
sources.VSS = [["M9", 11.080, 59.860], ["M9", 11.080, 65.860], ["M9", 11.080, 71.860], ["M9", 3.080, 59.860], ["M9", 3.080, 65.860], ["M9", 3.080, 71.860], ["M9", 11.080, 139.860], ["M9", 11.080, 145.860], ["M9", 11.080, 151.860], ["M9", 3.080, 139.860], ["M9", 3.080, 145.860], ["M9", 3.080, 151.860], ["M9", 51.080, 19.860], ["M9", 51.080, 25.860], ["M9", 51.080, 31.860], ["M9", 43.080, 19.860], ["M9", 43.080, 25.860], ["M9", 43.080, 31.860], ["M9", 51.080, 99.860], ["M9", 51.080, 105.860], ["M9", 51.080, 111.860], ["M9", 43.080, 99.860], ["M9", 43.080, 105.860], ["M9", 43.080, 111.860], ["M9", 91.080, 59.860], ["M9", 91.080, 65.860], ["M9", 91.080, 71.860], ["M9", 83.080, 59.860], ["M9", 83.080, 65.860], ["M9", 83.080, 71.860], ["M9", 91.080, 139.860], ["M9", 91.080, 145.860], ["M9", 91.080, 151.860], ["M9", 83.080, 139.860], ["M9", 83.080, 145.860], ["M9", 83.080, 151.860], ["M9", 131.080, 19.860], ["M9", 131.080, 25.860], ["M9", 131.080, 31.860], ["M9", 123.080, 19.860], ["M9", 123.080, 25.860], ["M9", 123.080, 31.860], ["M9", 131.080, 99.860], ["M9", 131.080, 105.860], ["M9", 131.080, 111.860], ["M9", 123.080, 99.860], ["M9", 123.080, 105.860], ["M9", 123.080, 111.860], ["M9", 171.080, 59.860], ["M9", 171.080, 65.860], ["M9", 171.080, 71.860], ["M9", 163.080, 59.860], ["M9", 163.080, 65.860], ["M9", 163.080, 71.860], ["M9", 171.080, 139.860], ["M9", 171.080, 145.860], ["M9", 171.080, 151.860], ["M9", 163.080, 139.860], ["M9", 163.080, 145.860], ["M9", 163.080, 151.860], ["M9", 211.080, 19.860], ["M9", 211.080, 25.860], ["M9", 211.080, 31.860], ["M9", 203.080, 19.860], ["M9", 203.080, 25.860], ["M9", 203.080, 31.860], ["M9", 211.080, 99.860], ["M9", 211.080, 105.860], ["M9", 211.080, 111.860], ["M9", 203.080, 99.860], ["M9", 203.080, 105.860], ["M9", 203.080, 111.860], ["M9", 251.080, 59.860], ["M9", 251.080, 65.860], ["M9", 251.080, 71.860], ["M9", 243.080, 59.860], ["M9", 243.080, 65.860], ["M9", 243.080, 71.860], ["M9", 251.080, 139.860], ["M9", 251.080, 145.860], ["M9", 251.080, 151.860], ["M9", 243.080, 139.860], ["M9", 243.080, 145.860], ["M9", 243.080, 151.860]]
