# feed points of the core grid under the flip-chip bumps, written by scripts/bumps.py
# from grid.odb: each rail's bumps 50 um apart, pads of 16 um,
# points every 2 um along the M9 straps under each pad
[power]
sources.VDD = [["M9", 15.880, 9.260], ["M9", 15.880, 11.260], ["M9", 15.880, 13.260], ["M9", 15.880, 15.260], ["M9", 15.880, 17.260], ["M9", 15.880, 19.260], ["M9", 15.880, 21.260], ["M9", 15.880, 23.260], ["M9", 15.880, 25.260], ["M9", 15.880, 59.260], ["M9", 15.880, 61.260], ["M9", 15.880, 63.260], ["M9", 15.880, 65.260], ["M9", 15.880, 67.260], ["M9", 15.880, 69.260], ["M9", 15.880, 71.260], ["M9", 15.880, 73.260], ["M9", 15.880, 75.260], ["M9", 15.880, 109.260], ["M9", 15.880, 111.260], ["M9", 15.880, 113.260], ["M9", 15.880, 115.260], ["M9", 15.880, 117.260], ["M9", 15.880, 119.260], ["M9", 15.880, 121.260], ["M9", 15.880, 123.260], ["M9", 15.880, 125.260], ["M9", 15.880, 159.260], ["M9", 15.880, 161.260], ["M9", 15.880, 163.260], ["M9", 15.880, 165.260], ["M9", 15.880, 167.260], ["M9", 15.880, 169.260], ["M9", 15.880, 171.260], ["M9", 15.880, 173.260], ["M9", 15.880, 175.260], ["M9", 37.480, 34.260], ["M9", 37.480, 36.260], ["M9", 37.480, 38.260], ["M9", 37.480, 40.260], ["M9", 37.480, 42.260], ["M9", 37.480, 44.260], ["M9", 37.480, 46.260], ["M9", 37.480, 48.260], ["M9", 37.480, 50.260], ["M9", 37.480, 84.260], ["M9", 37.480, 86.260], ["M9", 37.480, 88.260], ["M9", 37.480, 90.260], ["M9", 37.480, 92.260], ["M9", 37.480, 94.260], ["M9", 37.480, 96.260], ["M9", 37.480, 98.260], ["M9", 37.480, 100.260], ["M9", 37.480, 134.260], ["M9", 37.480, 136.260], ["M9", 37.480, 138.260], ["M9", 37.480, 140.260], ["M9", 37.480, 142.260], ["M9", 37.480, 144.260], ["M9", 37.480, 146.260], ["M9", 37.480, 148.260], ["M9", 37.480, 150.260], ["M9", 37.480, 184.260], ["M9", 37.480, 186.260], ["M9", 37.480, 188.260], ["M9", 37.480, 190.260], ["M9", 37.480, 192.260], ["M9", 37.480, 194.260], ["M9", 37.480, 196.260], ["M9", 37.480, 198.260], ["M9", 37.480, 200.260], ["M9", 59.080, 9.260], ["M9", 59.080, 11.260], ["M9", 59.080, 13.260], ["M9", 59.080, 15.260], ["M9", 59.080, 17.260], ["M9", 59.080, 19.260], ["M9", 59.080, 21.260], ["M9", 59.080, 23.260], ["M9", 59.080, 25.260], ["M9", 59.080, 59.260], ["M9", 59.080, 61.260], ["M9", 59.080, 63.260], ["M9", 59.080, 65.260], ["M9", 59.080, 67.260], ["M9", 59.080, 69.260], ["M9", 59.080, 71.260], ["M9", 59.080, 73.260], ["M9", 59.080, 75.260], ["M9", 59.080, 109.260], ["M9", 59.080, 111.260], ["M9", 59.080, 113.260], ["M9", 59.080, 115.260], ["M9", 59.080, 117.260], ["M9", 59.080, 119.260], ["M9", 59.080, 121.260], ["M9", 59.080, 123.260], ["M9", 59.080, 125.260], ["M9", 59.080, 159.260], ["M9", 59.080, 161.260], ["M9", 59.080, 163.260], ["M9", 59.080, 165.260], ["M9", 59.080, 167.260], ["M9", 59.080, 169.260], ["M9", 59.080, 171.260], ["M9", 59.080, 173.260], ["M9", 59.080, 175.260], ["M9", 102.280, 34.260], ["M9", 102.280, 36.260], ["M9", 102.280, 38.260], ["M9", 102.280, 40.260], ["M9", 102.280, 42.260], ["M9", 102.280, 44.260], ["M9", 102.280, 46.260], ["M9", 102.280, 48.260], ["M9", 102.280, 50.260], ["M9", 102.280, 84.260], ["M9", 102.280, 86.260], ["M9", 102.280, 88.260], ["M9", 102.280, 90.260], ["M9", 102.280, 92.260], ["M9", 102.280, 94.260], ["M9", 102.280, 96.260], ["M9", 102.280, 98.260], ["M9", 102.280, 100.260], ["M9", 118.480, 9.260], ["M9", 118.480, 11.260], ["M9", 118.480, 13.260], ["M9", 118.480, 15.260], ["M9", 118.480, 17.260], ["M9", 118.480, 19.260], ["M9", 118.480, 21.260], ["M9", 118.480, 23.260], ["M9", 118.480, 25.260], ["M9", 123.880, 9.260], ["M9", 123.880, 11.260], ["M9", 123.880, 13.260], ["M9", 123.880, 15.260], ["M9", 123.880, 17.260], ["M9", 123.880, 19.260], ["M9", 123.880, 21.260], ["M9", 123.880, 23.260], ["M9", 123.880, 25.260], ["M9", 118.480, 59.260], ["M9", 118.480, 61.260], ["M9", 118.480, 63.260], ["M9", 118.480, 65.260], ["M9", 118.480, 67.260], ["M9", 118.480, 69.260], ["M9", 118.480, 71.260], ["M9", 118.480, 73.260], ["M9", 118.480, 75.260], ["M9", 123.880, 59.260], ["M9", 123.880, 61.260], ["M9", 123.880, 63.260], ["M9", 123.880, 65.260], ["M9", 123.880, 67.260], ["M9", 123.880, 69.260], ["M9", 123.880, 71.260], ["M9", 123.880, 73.260], ["M9", 123.880, 75.260], ["M9", 140.080, 34.260], ["M9", 140.080, 36.260], ["M9", 140.080, 38.260], ["M9", 140.080, 40.260], ["M9", 140.080, 42.260], ["M9", 140.080, 44.260], ["M9", 140.080, 46.260], ["M9", 140.080, 48.260], ["M9", 140.080, 50.260], ["M9", 145.480, 34.260], ["M9", 145.480, 36.260], ["M9", 145.480, 38.260], ["M9", 145.480, 40.260], ["M9", 145.480, 42.260], ["M9", 145.480, 44.260], ["M9", 145.480, 46.260], ["M9", 145.480, 48.260], ["M9", 145.480, 50.260], ["M9", 140.080, 84.260], ["M9", 140.080, 86.260], ["M9", 140.080, 88.260], ["M9", 140.080, 90.260], ["M9", 140.080, 92.260], ["M9", 140.080, 94.260], ["M9", 140.080, 96.260], ["M9", 140.080, 98.260], ["M9", 140.080, 100.260], ["M9", 145.480, 84.260], ["M9", 145.480, 86.260], ["M9", 145.480, 88.260], ["M9", 145.480, 90.260], ["M9", 145.480, 92.260], ["M9", 145.480, 94.260], ["M9", 145.480, 96.260], ["M9", 145.480, 98.260], ["M9", 145.480, 100.260], ["M9", 161.680, 9.260], ["M9", 161.680, 11.260], ["M9", 161.680, 13.260], ["M9", 161.680, 15.260], ["M9", 161.680, 17.260], ["M9", 161.680, 19.260], ["M9", 161.680, 21.260], ["M9", 161.680, 23.260], ["M9", 161.680, 25.260], ["M9", 167.080, 9.260], ["M9", 167.080, 11.260], ["M9", 167.080, 13.260], ["M9", 167.080, 15.260], ["M9", 167.080, 17.260], ["M9", 167.080, 19.260], ["M9", 167.080, 21.260], ["M9", 167.080, 23.260], ["M9", 167.080, 25.260], ["M9", 161.680, 59.260], ["M9", 161.680, 61.260], ["M9", 161.680, 63.260], ["M9", 161.680, 65.260], ["M9", 161.680, 67.260], ["M9", 161.680, 69.260], ["M9", 161.680, 71.260], ["M9", 161.680, 73.260], ["M9", 161.680, 75.260], ["M9", 167.080, 59.260], ["M9", 167.080, 61.260], ["M9", 167.080, 63.260], ["M9", 167.080, 65.260], ["M9", 167.080, 67.260], ["M9", 167.080, 69.260], ["M9", 167.080, 71.260], ["M9", 167.080, 73.260], ["M9", 167.080, 75.260], ["M9", 188.680, 34.260], ["M9", 188.680, 36.260], ["M9", 188.680, 38.260], ["M9", 188.680, 40.260], ["M9", 188.680, 42.260], ["M9", 188.680, 44.260], ["M9", 188.680, 46.260], ["M9", 188.680, 48.260], ["M9", 188.680, 50.260], ["M9", 188.680, 84.260], ["M9", 188.680, 86.260], ["M9", 188.680, 88.260], ["M9", 188.680, 90.260], ["M9", 188.680, 92.260], ["M9", 188.680, 94.260], ["M9", 188.680, 96.260], ["M9", 188.680, 98.260], ["M9", 188.680, 100.260]]
sources.VSS = [["M9", 26.680, 34.260], ["M9", 26.680, 36.260], ["M9", 26.680, 38.260], ["M9", 26.680, 40.260], ["M9", 26.680, 42.260], ["M9", 26.680, 44.260], ["M9", 26.680, 46.260], ["M9", 26.680, 48.260], ["M9", 26.680, 50.260], ["M9", 26.680, 84.260], ["M9", 26.680, 86.260], ["M9", 26.680, 88.260], ["M9", 26.680, 90.260], ["M9", 26.680, 92.260], ["M9", 26.680, 94.260], ["M9", 26.680, 96.260], ["M9", 26.680, 98.260], ["M9", 26.680, 100.260], ["M9", 26.680, 134.260], ["M9", 26.680, 136.260], ["M9", 26.680, 138.260], ["M9", 26.680, 140.260], ["M9", 26.680, 142.260], ["M9", 26.680, 144.260], ["M9", 26.680, 146.260], ["M9", 26.680, 148.260], ["M9", 26.680, 150.260], ["M9", 26.680, 184.260], ["M9", 26.680, 186.260], ["M9", 26.680, 188.260], ["M9", 26.680, 190.260], ["M9", 26.680, 192.260], ["M9", 26.680, 194.260], ["M9", 26.680, 196.260], ["M9", 26.680, 198.260], ["M9", 26.680, 200.260], ["M9", 48.280, 9.260], ["M9", 48.280, 11.260], ["M9", 48.280, 13.260], ["M9", 48.280, 15.260], ["M9", 48.280, 17.260], ["M9", 48.280, 19.260], ["M9", 48.280, 21.260], ["M9", 48.280, 23.260], ["M9", 48.280, 25.260], ["M9", 48.280, 59.260], ["M9", 48.280, 61.260], ["M9", 48.280, 63.260], ["M9", 48.280, 65.260], ["M9", 48.280, 67.260], ["M9", 48.280, 69.260], ["M9", 48.280, 71.260], ["M9", 48.280, 73.260], ["M9", 48.280, 75.260], ["M9", 48.280, 109.260], ["M9", 48.280, 111.260], ["M9", 48.280, 113.260], ["M9", 48.280, 115.260], ["M9", 48.280, 117.260], ["M9", 48.280, 119.260], ["M9", 48.280, 121.260], ["M9", 48.280, 123.260], ["M9", 48.280, 125.260], ["M9", 48.280, 159.260], ["M9", 48.280, 161.260], ["M9", 48.280, 163.260], ["M9", 48.280, 165.260], ["M9", 48.280, 167.260], ["M9", 48.280, 169.260], ["M9", 48.280, 171.260], ["M9", 48.280, 173.260], ["M9", 48.280, 175.260], ["M9", 69.880, 34.260], ["M9", 69.880, 36.260], ["M9", 69.880, 38.260], ["M9", 69.880, 40.260], ["M9", 69.880, 42.260], ["M9", 69.880, 44.260], ["M9", 69.880, 46.260], ["M9", 69.880, 48.260], ["M9", 69.880, 50.260], ["M9", 69.880, 84.260], ["M9", 69.880, 86.260], ["M9", 69.880, 88.260], ["M9", 69.880, 90.260], ["M9", 69.880, 92.260], ["M9", 69.880, 94.260], ["M9", 69.880, 96.260], ["M9", 69.880, 98.260], ["M9", 69.880, 100.260], ["M9", 69.880, 134.260], ["M9", 69.880, 136.260], ["M9", 69.880, 138.260], ["M9", 69.880, 140.260], ["M9", 69.880, 142.260], ["M9", 69.880, 144.260], ["M9", 69.880, 146.260], ["M9", 69.880, 148.260], ["M9", 69.880, 150.260], ["M9", 69.880, 184.260], ["M9", 69.880, 186.260], ["M9", 69.880, 188.260], ["M9", 69.880, 190.260], ["M9", 69.880, 192.260], ["M9", 69.880, 194.260], ["M9", 69.880, 196.260], ["M9", 69.880, 198.260], ["M9", 69.880, 200.260], ["M9", 91.480, 9.260], ["M9", 91.480, 11.260], ["M9", 91.480, 13.260], ["M9", 91.480, 15.260], ["M9", 91.480, 17.260], ["M9", 91.480, 19.260], ["M9", 91.480, 21.260], ["M9", 91.480, 23.260], ["M9", 91.480, 25.260], ["M9", 91.480, 59.260], ["M9", 91.480, 61.260], ["M9", 91.480, 63.260], ["M9", 91.480, 65.260], ["M9", 91.480, 67.260], ["M9", 91.480, 69.260], ["M9", 91.480, 71.260], ["M9", 91.480, 73.260], ["M9", 91.480, 75.260], ["M9", 91.480, 109.260], ["M9", 91.480, 111.260], ["M9", 91.480, 113.260], ["M9", 91.480, 115.260], ["M9", 91.480, 117.260], ["M9", 91.480, 119.260], ["M9", 91.480, 121.260], ["M9", 91.480, 123.260], ["M9", 91.480, 125.260], ["M9", 91.480, 159.260], ["M9", 91.480, 161.260], ["M9", 91.480, 163.260], ["M9", 91.480, 165.260], ["M9", 91.480, 167.260], ["M9", 91.480, 169.260], ["M9", 91.480, 171.260], ["M9", 91.480, 173.260], ["M9", 91.480, 175.260], ["M9", 113.080, 34.260], ["M9", 113.080, 36.260], ["M9", 113.080, 38.260], ["M9", 113.080, 40.260], ["M9", 113.080, 42.260], ["M9", 113.080, 44.260], ["M9", 113.080, 46.260], ["M9", 113.080, 48.260], ["M9", 113.080, 50.260], ["M9", 113.080, 84.260], ["M9", 113.080, 86.260], ["M9", 113.080, 88.260], ["M9", 113.080, 90.260], ["M9", 113.080, 92.260], ["M9", 113.080, 94.260], ["M9", 113.080, 96.260], ["M9", 113.080, 98.260], ["M9", 113.080, 100.260], ["M9", 134.680, 9.260], ["M9", 134.680, 11.260], ["M9", 134.680, 13.260], ["M9", 134.680, 15.260], ["M9", 134.680, 17.260], ["M9", 134.680, 19.260], ["M9", 134.680, 21.260], ["M9", 134.680, 23.260], ["M9", 134.680, 25.260], ["M9", 134.680, 59.260], ["M9", 134.680, 61.260], ["M9", 134.680, 63.260], ["M9", 134.680, 65.260], ["M9", 134.680, 67.260], ["M9", 134.680, 69.260], ["M9", 134.680, 71.260], ["M9", 134.680, 73.260], ["M9", 134.680, 75.260], ["M9", 172.480, 34.260], ["M9", 172.480, 36.260], ["M9", 172.480, 38.260], ["M9", 172.480, 40.260], ["M9", 172.480, 42.260], ["M9", 172.480, 44.260], ["M9", 172.480, 46.260], ["M9", 172.480, 48.260], ["M9", 172.480, 50.260], ["M9", 172.480, 84.260], ["M9", 172.480, 86.260], ["M9", 172.480, 88.260], ["M9", 172.480, 90.260], ["M9", 172.480, 92.260], ["M9", 172.480, 94.260], ["M9", 172.480, 96.260], ["M9", 172.480, 98.260], ["M9", 172.480, 100.260], ["M9", 199.480, 9.260], ["M9", 199.480, 11.260], ["M9", 199.480, 13.260], ["M9", 199.480, 15.260], ["M9", 199.480, 17.260], ["M9", 199.480, 19.260], ["M9", 199.480, 21.260], ["M9", 199.480, 23.260], ["M9", 199.480, 25.260], ["M9", 199.480, 59.260], ["M9", 199.480, 61.260], ["M9", 199.480, 63.260], ["M9", 199.480, 65.260], ["M9", 199.480, 67.260], ["M9", 199.480, 69.260], ["M9", 199.480, 71.260], ["M9", 199.480, 73.260], ["M9", 199.480, 75.260]]
