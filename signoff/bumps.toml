# feed points of the core grid under the flip-chip bumps, written by scripts/bumps.py
# from grid.odb: each rail's bumps 50 um apart, pads of 16 um,
# points every 2 um along the M9 straps under each pad
[power]
sources.VDD = [["M9", 15.880, 10.610], ["M9", 15.880, 12.610], ["M9", 15.880, 14.610], ["M9", 15.880, 16.610], ["M9", 15.880, 18.610], ["M9", 15.880, 20.610], ["M9", 15.880, 22.610], ["M9", 15.880, 24.610], ["M9", 15.880, 26.610], ["M9", 15.880, 60.610], ["M9", 15.880, 62.610], ["M9", 15.880, 64.610], ["M9", 15.880, 66.610], ["M9", 15.880, 68.610], ["M9", 15.880, 70.610], ["M9", 15.880, 72.610], ["M9", 15.880, 74.610], ["M9", 15.880, 76.610], ["M9", 15.880, 110.610], ["M9", 15.880, 112.610], ["M9", 15.880, 114.610], ["M9", 15.880, 116.610], ["M9", 15.880, 118.610], ["M9", 15.880, 120.610], ["M9", 15.880, 122.610], ["M9", 15.880, 124.610], ["M9", 15.880, 126.610], ["M9", 15.880, 160.610], ["M9", 15.880, 162.610], ["M9", 15.880, 164.610], ["M9", 15.880, 166.610], ["M9", 15.880, 168.610], ["M9", 15.880, 170.610], ["M9", 15.880, 172.610], ["M9", 15.880, 174.610], ["M9", 15.880, 176.610], ["M9", 37.480, 35.610], ["M9", 37.480, 37.610], ["M9", 37.480, 39.610], ["M9", 37.480, 41.610], ["M9", 37.480, 43.610], ["M9", 37.480, 45.610], ["M9", 37.480, 47.610], ["M9", 37.480, 49.610], ["M9", 37.480, 51.610], ["M9", 37.480, 85.610], ["M9", 37.480, 87.610], ["M9", 37.480, 89.610], ["M9", 37.480, 91.610], ["M9", 37.480, 93.610], ["M9", 37.480, 95.610], ["M9", 37.480, 97.610], ["M9", 37.480, 99.610], ["M9", 37.480, 101.610], ["M9", 37.480, 135.610], ["M9", 37.480, 137.610], ["M9", 37.480, 139.610], ["M9", 37.480, 141.610], ["M9", 37.480, 143.610], ["M9", 37.480, 145.610], ["M9", 37.480, 147.610], ["M9", 37.480, 149.610], ["M9", 37.480, 151.610], ["M9", 37.480, 185.610], ["M9", 37.480, 187.610], ["M9", 37.480, 189.610], ["M9", 37.480, 191.610], ["M9", 37.480, 193.610], ["M9", 37.480, 195.610], ["M9", 37.480, 197.610], ["M9", 37.480, 199.610], ["M9", 37.480, 201.610], ["M9", 59.080, 10.610], ["M9", 59.080, 12.610], ["M9", 59.080, 14.610], ["M9", 59.080, 16.610], ["M9", 59.080, 18.610], ["M9", 59.080, 20.610], ["M9", 59.080, 22.610], ["M9", 59.080, 24.610], ["M9", 59.080, 26.610], ["M9", 59.080, 60.610], ["M9", 59.080, 62.610], ["M9", 59.080, 64.610], ["M9", 59.080, 66.610], ["M9", 59.080, 68.610], ["M9", 59.080, 70.610], ["M9", 59.080, 72.610], ["M9", 59.080, 74.610], ["M9", 59.080, 76.610], ["M9", 59.080, 110.610], ["M9", 59.080, 112.610], ["M9", 59.080, 114.610], ["M9", 59.080, 116.610], ["M9", 59.080, 118.610], ["M9", 59.080, 120.610], ["M9", 59.080, 122.610], ["M9", 59.080, 124.610], ["M9", 59.080, 126.610], ["M9", 59.080, 160.610], ["M9", 59.080, 162.610], ["M9", 59.080, 164.610], ["M9", 59.080, 166.610], ["M9", 59.080, 168.610], ["M9", 59.080, 170.610], ["M9", 59.080, 172.610], ["M9", 59.080, 174.610], ["M9", 59.080, 176.610], ["M9", 102.280, 35.610], ["M9", 102.280, 37.610], ["M9", 102.280, 39.610], ["M9", 102.280, 41.610], ["M9", 102.280, 43.610], ["M9", 102.280, 45.610], ["M9", 102.280, 47.610], ["M9", 102.280, 49.610], ["M9", 102.280, 51.610], ["M9", 102.280, 85.610], ["M9", 102.280, 87.610], ["M9", 102.280, 89.610], ["M9", 102.280, 91.610], ["M9", 102.280, 93.610], ["M9", 102.280, 95.610], ["M9", 102.280, 97.610], ["M9", 102.280, 99.610], ["M9", 102.280, 101.610], ["M9", 118.480, 10.610], ["M9", 118.480, 12.610], ["M9", 118.480, 14.610], ["M9", 118.480, 16.610], ["M9", 118.480, 18.610], ["M9", 118.480, 20.610], ["M9", 118.480, 22.610], ["M9", 118.480, 24.610], ["M9", 118.480, 26.610], ["M9", 123.880, 10.610], ["M9", 123.880, 12.610], ["M9", 123.880, 14.610], ["M9", 123.880, 16.610], ["M9", 123.880, 18.610], ["M9", 123.880, 20.610], ["M9", 123.880, 22.610], ["M9", 123.880, 24.610], ["M9", 123.880, 26.610], ["M9", 118.480, 60.610], ["M9", 118.480, 62.610], ["M9", 118.480, 64.610], ["M9", 118.480, 66.610], ["M9", 118.480, 68.610], ["M9", 118.480, 70.610], ["M9", 118.480, 72.610], ["M9", 118.480, 74.610], ["M9", 118.480, 76.610], ["M9", 123.880, 60.610], ["M9", 123.880, 62.610], ["M9", 123.880, 64.610], ["M9", 123.880, 66.610], ["M9", 123.880, 68.610], ["M9", 123.880, 70.610], ["M9", 123.880, 72.610], ["M9", 123.880, 74.610], ["M9", 123.880, 76.610], ["M9", 140.080, 35.610], ["M9", 140.080, 37.610], ["M9", 140.080, 39.610], ["M9", 140.080, 41.610], ["M9", 140.080, 43.610], ["M9", 140.080, 45.610], ["M9", 140.080, 47.610], ["M9", 140.080, 49.610], ["M9", 140.080, 51.610], ["M9", 145.480, 35.610], ["M9", 145.480, 37.610], ["M9", 145.480, 39.610], ["M9", 145.480, 41.610], ["M9", 145.480, 43.610], ["M9", 145.480, 45.610], ["M9", 145.480, 47.610], ["M9", 145.480, 49.610], ["M9", 145.480, 51.610], ["M9", 140.080, 85.610], ["M9", 140.080, 87.610], ["M9", 140.080, 89.610], ["M9", 140.080, 91.610], ["M9", 140.080, 93.610], ["M9", 140.080, 95.610], ["M9", 140.080, 97.610], ["M9", 140.080, 99.610], ["M9", 140.080, 101.610], ["M9", 145.480, 85.610], ["M9", 145.480, 87.610], ["M9", 145.480, 89.610], ["M9", 145.480, 91.610], ["M9", 145.480, 93.610], ["M9", 145.480, 95.610], ["M9", 145.480, 97.610], ["M9", 145.480, 99.610], ["M9", 145.480, 101.610], ["M9", 161.680, 10.610], ["M9", 161.680, 12.610], ["M9", 161.680, 14.610], ["M9", 161.680, 16.610], ["M9", 161.680, 18.610], ["M9", 161.680, 20.610], ["M9", 161.680, 22.610], ["M9", 161.680, 24.610], ["M9", 161.680, 26.610], ["M9", 167.080, 10.610], ["M9", 167.080, 12.610], ["M9", 167.080, 14.610], ["M9", 167.080, 16.610], ["M9", 167.080, 18.610], ["M9", 167.080, 20.610], ["M9", 167.080, 22.610], ["M9", 167.080, 24.610], ["M9", 167.080, 26.610], ["M9", 161.680, 60.610], ["M9", 161.680, 62.610], ["M9", 161.680, 64.610], ["M9", 161.680, 66.610], ["M9", 161.680, 68.610], ["M9", 161.680, 70.610], ["M9", 161.680, 72.610], ["M9", 161.680, 74.610], ["M9", 161.680, 76.610], ["M9", 167.080, 60.610], ["M9", 167.080, 62.610], ["M9", 167.080, 64.610], ["M9", 167.080, 66.610], ["M9", 167.080, 68.610], ["M9", 167.080, 70.610], ["M9", 167.080, 72.610], ["M9", 167.080, 74.610], ["M9", 167.080, 76.610], ["M9", 188.680, 35.610], ["M9", 188.680, 37.610], ["M9", 188.680, 39.610], ["M9", 188.680, 41.610], ["M9", 188.680, 43.610], ["M9", 188.680, 45.610], ["M9", 188.680, 47.610], ["M9", 188.680, 49.610], ["M9", 188.680, 51.610], ["M9", 188.680, 85.610], ["M9", 188.680, 87.610], ["M9", 188.680, 89.610], ["M9", 188.680, 91.610], ["M9", 188.680, 93.610], ["M9", 188.680, 95.610], ["M9", 188.680, 97.610], ["M9", 188.680, 99.610], ["M9", 188.680, 101.610]]
sources.VSS = [["M9", 26.680, 35.610], ["M9", 26.680, 37.610], ["M9", 26.680, 39.610], ["M9", 26.680, 41.610], ["M9", 26.680, 43.610], ["M9", 26.680, 45.610], ["M9", 26.680, 47.610], ["M9", 26.680, 49.610], ["M9", 26.680, 51.610], ["M9", 26.680, 85.610], ["M9", 26.680, 87.610], ["M9", 26.680, 89.610], ["M9", 26.680, 91.610], ["M9", 26.680, 93.610], ["M9", 26.680, 95.610], ["M9", 26.680, 97.610], ["M9", 26.680, 99.610], ["M9", 26.680, 101.610], ["M9", 26.680, 135.610], ["M9", 26.680, 137.610], ["M9", 26.680, 139.610], ["M9", 26.680, 141.610], ["M9", 26.680, 143.610], ["M9", 26.680, 145.610], ["M9", 26.680, 147.610], ["M9", 26.680, 149.610], ["M9", 26.680, 151.610], ["M9", 26.680, 185.610], ["M9", 26.680, 187.610], ["M9", 26.680, 189.610], ["M9", 26.680, 191.610], ["M9", 26.680, 193.610], ["M9", 26.680, 195.610], ["M9", 26.680, 197.610], ["M9", 26.680, 199.610], ["M9", 26.680, 201.610], ["M9", 48.280, 10.610], ["M9", 48.280, 12.610], ["M9", 48.280, 14.610], ["M9", 48.280, 16.610], ["M9", 48.280, 18.610], ["M9", 48.280, 20.610], ["M9", 48.280, 22.610], ["M9", 48.280, 24.610], ["M9", 48.280, 26.610], ["M9", 48.280, 60.610], ["M9", 48.280, 62.610], ["M9", 48.280, 64.610], ["M9", 48.280, 66.610], ["M9", 48.280, 68.610], ["M9", 48.280, 70.610], ["M9", 48.280, 72.610], ["M9", 48.280, 74.610], ["M9", 48.280, 76.610], ["M9", 48.280, 110.610], ["M9", 48.280, 112.610], ["M9", 48.280, 114.610], ["M9", 48.280, 116.610], ["M9", 48.280, 118.610], ["M9", 48.280, 120.610], ["M9", 48.280, 122.610], ["M9", 48.280, 124.610], ["M9", 48.280, 126.610], ["M9", 48.280, 160.610], ["M9", 48.280, 162.610], ["M9", 48.280, 164.610], ["M9", 48.280, 166.610], ["M9", 48.280, 168.610], ["M9", 48.280, 170.610], ["M9", 48.280, 172.610], ["M9", 48.280, 174.610], ["M9", 48.280, 176.610], ["M9", 69.880, 35.610], ["M9", 69.880, 37.610], ["M9", 69.880, 39.610], ["M9", 69.880, 41.610], ["M9", 69.880, 43.610], ["M9", 69.880, 45.610], ["M9", 69.880, 47.610], ["M9", 69.880, 49.610], ["M9", 69.880, 51.610], ["M9", 69.880, 85.610], ["M9", 69.880, 87.610], ["M9", 69.880, 89.610], ["M9", 69.880, 91.610], ["M9", 69.880, 93.610], ["M9", 69.880, 95.610], ["M9", 69.880, 97.610], ["M9", 69.880, 99.610], ["M9", 69.880, 101.610], ["M9", 69.880, 135.610], ["M9", 69.880, 137.610], ["M9", 69.880, 139.610], ["M9", 69.880, 141.610], ["M9", 69.880, 143.610], ["M9", 69.880, 145.610], ["M9", 69.880, 147.610], ["M9", 69.880, 149.610], ["M9", 69.880, 151.610], ["M9", 69.880, 185.610], ["M9", 69.880, 187.610], ["M9", 69.880, 189.610], ["M9", 69.880, 191.610], ["M9", 69.880, 193.610], ["M9", 69.880, 195.610], ["M9", 69.880, 197.610], ["M9", 69.880, 199.610], ["M9", 69.880, 201.610], ["M9", 91.480, 10.610], ["M9", 91.480, 12.610], ["M9", 91.480, 14.610], ["M9", 91.480, 16.610], ["M9", 91.480, 18.610], ["M9", 91.480, 20.610], ["M9", 91.480, 22.610], ["M9", 91.480, 24.610], ["M9", 91.480, 26.610], ["M9", 91.480, 60.610], ["M9", 91.480, 62.610], ["M9", 91.480, 64.610], ["M9", 91.480, 66.610], ["M9", 91.480, 68.610], ["M9", 91.480, 70.610], ["M9", 91.480, 72.610], ["M9", 91.480, 74.610], ["M9", 91.480, 76.610], ["M9", 91.480, 110.610], ["M9", 91.480, 112.610], ["M9", 91.480, 114.610], ["M9", 91.480, 116.610], ["M9", 91.480, 118.610], ["M9", 91.480, 120.610], ["M9", 91.480, 122.610], ["M9", 91.480, 124.610], ["M9", 91.480, 126.610], ["M9", 91.480, 160.610], ["M9", 91.480, 162.610], ["M9", 91.480, 164.610], ["M9", 91.480, 166.610], ["M9", 91.480, 168.610], ["M9", 91.480, 170.610], ["M9", 91.480, 172.610], ["M9", 91.480, 174.610], ["M9", 91.480, 176.610], ["M9", 113.080, 35.610], ["M9", 113.080, 37.610], ["M9", 113.080, 39.610], ["M9", 113.080, 41.610], ["M9", 113.080, 43.610], ["M9", 113.080, 45.610], ["M9", 113.080, 47.610], ["M9", 113.080, 49.610], ["M9", 113.080, 51.610], ["M9", 113.080, 85.610], ["M9", 113.080, 87.610], ["M9", 113.080, 89.610], ["M9", 113.080, 91.610], ["M9", 113.080, 93.610], ["M9", 113.080, 95.610], ["M9", 113.080, 97.610], ["M9", 113.080, 99.610], ["M9", 113.080, 101.610], ["M9", 150.880, 10.610], ["M9", 150.880, 12.610], ["M9", 150.880, 14.610], ["M9", 150.880, 16.610], ["M9", 150.880, 18.610], ["M9", 150.880, 20.610], ["M9", 150.880, 22.610], ["M9", 150.880, 24.610], ["M9", 150.880, 26.610], ["M9", 150.880, 60.610], ["M9", 150.880, 62.610], ["M9", 150.880, 64.610], ["M9", 150.880, 66.610], ["M9", 150.880, 68.610], ["M9", 150.880, 70.610], ["M9", 150.880, 72.610], ["M9", 150.880, 74.610], ["M9", 150.880, 76.610], ["M9", 172.480, 35.610], ["M9", 172.480, 37.610], ["M9", 172.480, 39.610], ["M9", 172.480, 41.610], ["M9", 172.480, 43.610], ["M9", 172.480, 45.610], ["M9", 172.480, 47.610], ["M9", 172.480, 49.610], ["M9", 172.480, 51.610], ["M9", 172.480, 85.610], ["M9", 172.480, 87.610], ["M9", 172.480, 89.610], ["M9", 172.480, 91.610], ["M9", 172.480, 93.610], ["M9", 172.480, 95.610], ["M9", 172.480, 97.610], ["M9", 172.480, 99.610], ["M9", 172.480, 101.610], ["M9", 199.480, 10.610], ["M9", 199.480, 12.610], ["M9", 199.480, 14.610], ["M9", 199.480, 16.610], ["M9", 199.480, 18.610], ["M9", 199.480, 20.610], ["M9", 199.480, 22.610], ["M9", 199.480, 24.610], ["M9", 199.480, 26.610], ["M9", 199.480, 60.610], ["M9", 199.480, 62.610], ["M9", 199.480, 64.610], ["M9", 199.480, 66.610], ["M9", 199.480, 68.610], ["M9", 199.480, 70.610], ["M9", 199.480, 72.610], ["M9", 199.480, 74.610], ["M9", 199.480, 76.610]]
