[power]
sources.VDD = [["M9", 15.080, 20.265], ["M9", 15.080, 26.265], ["M9", 15.080, 32.265], ["M9", 7.080, 20.265], ["M9", 7.080, 26.265], ["M9", 7.080, 32.265], ["M9", 15.080, 100.265], ["M9", 15.080, 106.265], ["M9", 15.080, 112.265], ["M9", 7.080, 100.265], ["M9", 7.080, 106.265], ["M9", 7.080, 112.265], ["M9", 55.080, 60.265], ["M9", 55.080, 66.265], ["M9", 55.080, 72.265], ["M9", 47.080, 60.265], ["M9", 47.080, 66.265], ["M9", 47.080, 72.265], ["M9", 55.080, 140.265], ["M9", 55.080, 146.265], ["M9", 55.080, 152.265], ["M9", 47.080, 140.265], ["M9", 47.080, 146.265], ["M9", 47.080, 152.265], ["M9", 95.080, 20.265], ["M9", 95.080, 26.265], ["M9", 95.080, 32.265], ["M9", 87.080, 20.265], ["M9", 87.080, 26.265], ["M9", 87.080, 32.265], ["M9", 95.080, 100.265], ["M9", 95.080, 106.265], ["M9", 95.080, 112.265], ["M9", 87.080, 100.265], ["M9", 87.080, 106.265], ["M9", 87.080, 112.265], ["M9", 135.080, 60.265], ["M9", 135.080, 66.265], ["M9", 135.080, 72.265], ["M9", 127.080, 60.265], ["M9", 127.080, 66.265], ["M9", 127.080, 72.265], ["M9", 135.080, 140.265], ["M9", 135.080, 146.265], ["M9", 135.080, 152.265], ["M9", 127.080, 140.265], ["M9", 127.080, 146.265], ["M9", 127.080, 152.265], ["M9", 175.080, 20.265], ["M9", 175.080, 26.265], ["M9", 175.080, 32.265], ["M9", 167.080, 20.265], ["M9", 167.080, 26.265], ["M9", 167.080, 32.265], ["M9", 175.080, 100.265], ["M9", 175.080, 106.265], ["M9", 175.080, 112.265], ["M9", 167.080, 100.265], ["M9", 167.080, 106.265], ["M9", 167.080, 112.265], ["M9", 215.080, 60.265], ["M9", 215.080, 66.265], ["M9", 215.080, 72.265], ["M9", 207.080, 60.265], ["M9", 207.080, 66.265], ["M9", 207.080, 72.265], ["M9", 215.080, 140.265], ["M9", 215.080, 146.265], ["M9", 215.080, 152.265], ["M9", 207.080, 140.265], ["M9", 207.080, 146.265], ["M9", 207.080, 152.265], ["M9", 255.080, 20.265], ["M9", 255.080, 26.265], ["M9", 255.080, 32.265], ["M9", 247.080, 20.265], ["M9", 247.080, 26.265], ["M9", 247.080, 32.265], ["M9", 255.080, 100.265], ["M9", 255.080, 106.265], ["M9", 255.080, 112.265], ["M9", 247.080, 100.265], ["M9", 247.080, 106.265], ["M9", 247.080, 112.265]]
sources.VSS = [["M9", 11.080, 60.265], ["M9", 11.080, 66.265], ["M9", 11.080, 72.265], ["M9", 3.080, 60.265], ["M9", 3.080, 66.265], ["M9", 3.080, 72.265], ["M9", 11.080, 140.265], ["M9", 11.080, 146.265], ["M9", 11.080, 152.265], ["M9", 3.080, 140.265], ["M9", 3.080, 146.265], ["M9", 3.080, 152.265], ["M9", 51.080, 20.265], ["M9", 51.080, 26.265], ["M9", 51.080, 32.265], ["M9", 43.080, 20.265], ["M9", 43.080, 26.265], ["M9", 43.080, 32.265], ["M9", 51.080, 100.265], ["M9", 51.080, 106.265], ["M9", 51.080, 112.265], ["M9", 43.080, 100.265], ["M9", 43.080, 106.265], ["M9", 43.080, 112.265], ["M9", 91.080, 60.265], ["M9", 91.080, 66.265], ["M9", 91.080, 72.265], ["M9", 83.080, 60.265], ["M9", 83.080, 66.265], ["M9", 83.080, 72.265], ["M9", 91.080, 140.265], ["M9", 91.080, 146.265], ["M9", 91.080, 152.265], ["M9", 83.080, 140.265], ["M9", 83.080, 146.265], ["M9", 83.080, 152.265], ["M9", 131.080, 20.265], ["M9", 131.080, 26.265], ["M9", 131.080, 32.265], ["M9", 123.080, 20.265], ["M9", 123.080, 26.265], ["M9", 123.080, 32.265], ["M9", 131.080, 100.265], ["M9", 131.080, 106.265], ["M9", 131.080, 112.265], ["M9", 123.080, 100.265], ["M9", 123.080, 106.265], ["M9", 123.080, 112.265], ["M9", 171.080, 60.265], ["M9", 171.080, 66.265], ["M9", 171.080, 72.265], ["M9", 163.080, 60.265], ["M9", 163.080, 66.265], ["M9", 163.080, 72.265], ["M9", 171.080, 140.265], ["M9", 171.080, 146.265], ["M9", 171.080, 152.265], ["M9", 163.080, 140.265], ["M9", 163.080, 146.265], ["M9", 163.080, 152.265], ["M9", 211.080, 20.265], ["M9", 211.080, 26.265], ["M9", 211.080, 32.265], ["M9", 203.080, 20.265], ["M9", 203.080, 26.265], ["M9", 203.080, 32.265], ["M9", 211.080, 100.265], ["M9", 211.080, 106.265], ["M9", 211.080, 112.265], ["M9", 203.080, 100.265], ["M9", 203.080, 106.265], ["M9", 203.080, 112.265], ["M9", 251.080, 60.265], ["M9", 251.080, 66.265], ["M9", 251.080, 72.265], ["M9", 243.080, 60.265], ["M9", 243.080, 66.265], ["M9", 243.080, 72.265], ["M9", 251.080, 140.265], ["M9", 251.080, 146.265], ["M9", 251.080, 152.265], ["M9", 243.080, 140.265], ["M9", 243.080, 146.265], ["M9", 243.080, 152.265]]
