# feed points of the core grid under the flip-chip bumps, written by scripts/bumps.py
# from grid.odb: each rail's bumps 50 um apart, pads of 16 um,
# points every 2 um along the M9 straps under each pad
[power]
sources.VDD = [["M9", 21.610, 10.610], ["M9", 21.610, 12.610], ["M9", 21.610, 14.610], ["M9", 21.610, 16.610], ["M9", 21.610, 18.610], ["M9", 21.610, 20.610], ["M9", 21.610, 22.610], ["M9", 21.610, 24.610], ["M9", 21.610, 26.610], ["M9", 21.610, 60.610], ["M9", 21.610, 62.610], ["M9", 21.610, 64.610], ["M9", 21.610, 66.610], ["M9", 21.610, 68.610], ["M9", 21.610, 70.610], ["M9", 21.610, 72.610], ["M9", 21.610, 74.610], ["M9", 21.610, 76.610], ["M9", 21.610, 110.610], ["M9", 21.610, 112.610], ["M9", 21.610, 114.610], ["M9", 21.610, 116.610], ["M9", 21.610, 118.610], ["M9", 21.610, 120.610], ["M9", 21.610, 122.610], ["M9", 21.610, 124.610], ["M9", 21.610, 126.610], ["M9", 21.610, 160.610], ["M9", 21.610, 162.610], ["M9", 21.610, 164.610], ["M9", 21.610, 166.610], ["M9", 21.610, 168.610], ["M9", 21.610, 170.610], ["M9", 21.610, 172.610], ["M9", 21.610, 174.610], ["M9", 21.610, 176.610], ["M9", 46.610, 35.610], ["M9", 46.610, 37.610], ["M9", 46.610, 39.610], ["M9", 46.610, 41.610], ["M9", 46.610, 43.610], ["M9", 46.610, 45.610], ["M9", 46.610, 47.610], ["M9", 46.610, 49.610], ["M9", 46.610, 51.610], ["M9", 46.610, 85.610], ["M9", 46.610, 87.610], ["M9", 46.610, 89.610], ["M9", 46.610, 91.610], ["M9", 46.610, 93.610], ["M9", 46.610, 95.610], ["M9", 46.610, 97.610], ["M9", 46.610, 99.610], ["M9", 46.610, 101.610], ["M9", 46.610, 135.610], ["M9", 46.610, 137.610], ["M9", 46.610, 139.610], ["M9", 46.610, 141.610], ["M9", 46.610, 143.610], ["M9", 46.610, 145.610], ["M9", 46.610, 147.610], ["M9", 46.610, 149.610], ["M9", 46.610, 151.610], ["M9", 46.610, 185.610], ["M9", 46.610, 187.610], ["M9", 46.610, 189.610], ["M9", 46.610, 191.610], ["M9", 46.610, 193.610], ["M9", 46.610, 195.610], ["M9", 46.610, 197.610], ["M9", 46.610, 199.610], ["M9", 46.610, 201.610], ["M9", 71.610, 10.610], ["M9", 71.610, 12.610], ["M9", 71.610, 14.610], ["M9", 71.610, 16.610], ["M9", 71.610, 18.610], ["M9", 71.610, 20.610], ["M9", 71.610, 22.610], ["M9", 71.610, 24.610], ["M9", 71.610, 26.610], ["M9", 71.610, 60.610], ["M9", 71.610, 62.610], ["M9", 71.610, 64.610], ["M9", 71.610, 66.610], ["M9", 71.610, 68.610], ["M9", 71.610, 70.610], ["M9", 71.610, 72.610], ["M9", 71.610, 74.610], ["M9", 71.610, 76.610], ["M9", 71.610, 110.610], ["M9", 71.610, 112.610], ["M9", 71.610, 114.610], ["M9", 71.610, 116.610], ["M9", 71.610, 118.610], ["M9", 71.610, 120.610], ["M9", 71.610, 122.610], ["M9", 71.610, 124.610], ["M9", 71.610, 126.610], ["M9", 71.610, 160.610], ["M9", 71.610, 162.610], ["M9", 71.610, 164.610], ["M9", 71.610, 166.610], ["M9", 71.610, 168.610], ["M9", 71.610, 170.610], ["M9", 71.610, 172.610], ["M9", 71.610, 174.610], ["M9", 71.610, 176.610], ["M9", 96.610, 35.610], ["M9", 96.610, 37.610], ["M9", 96.610, 39.610], ["M9", 96.610, 41.610], ["M9", 96.610, 43.610], ["M9", 96.610, 45.610], ["M9", 96.610, 47.610], ["M9", 96.610, 49.610], ["M9", 96.610, 51.610], ["M9", 96.610, 85.610], ["M9", 96.610, 87.610], ["M9", 96.610, 89.610], ["M9", 96.610, 91.610], ["M9", 96.610, 93.610], ["M9", 96.610, 95.610], ["M9", 96.610, 97.610], ["M9", 96.610, 99.610], ["M9", 96.610, 101.610], ["M9", 96.610, 135.610], ["M9", 96.610, 137.610], ["M9", 96.610, 139.610], ["M9", 96.610, 141.610], ["M9", 96.610, 143.610], ["M9", 96.610, 145.610], ["M9", 96.610, 147.610], ["M9", 96.610, 149.610], ["M9", 96.610, 151.610], ["M9", 96.610, 185.610], ["M9", 96.610, 187.610], ["M9", 96.610, 189.610], ["M9", 96.610, 191.610], ["M9", 96.610, 193.610], ["M9", 96.610, 195.610], ["M9", 96.610, 197.610], ["M9", 96.610, 199.610], ["M9", 96.610, 201.610], ["M9", 121.610, 10.610], ["M9", 121.610, 12.610], ["M9", 121.610, 14.610], ["M9", 121.610, 16.610], ["M9", 121.610, 18.610], ["M9", 121.610, 20.610], ["M9", 121.610, 22.610], ["M9", 121.610, 24.610], ["M9", 121.610, 26.610], ["M9", 121.610, 60.610], ["M9", 121.610, 62.610], ["M9", 121.610, 64.610], ["M9", 121.610, 66.610], ["M9", 121.610, 68.610], ["M9", 121.610, 70.610], ["M9", 121.610, 72.610], ["M9", 121.610, 74.610], ["M9", 121.610, 76.610], ["M9", 146.610, 35.610], ["M9", 146.610, 37.610], ["M9", 146.610, 39.610], ["M9", 146.610, 41.610], ["M9", 146.610, 43.610], ["M9", 146.610, 45.610], ["M9", 146.610, 47.610], ["M9", 146.610, 49.610], ["M9", 146.610, 51.610], ["M9", 146.610, 85.610], ["M9", 146.610, 87.610], ["M9", 146.610, 89.610], ["M9", 146.610, 91.610], ["M9", 146.610, 93.610], ["M9", 146.610, 95.610], ["M9", 146.610, 97.610], ["M9", 146.610, 99.610], ["M9", 146.610, 101.610], ["M9", 171.610, 10.610], ["M9", 171.610, 12.610], ["M9", 171.610, 14.610], ["M9", 171.610, 16.610], ["M9", 171.610, 18.610], ["M9", 171.610, 20.610], ["M9", 171.610, 22.610], ["M9", 171.610, 24.610], ["M9", 171.610, 26.610], ["M9", 171.610, 60.610], ["M9", 171.610, 62.610], ["M9", 171.610, 64.610], ["M9", 171.610, 66.610], ["M9", 171.610, 68.610], ["M9", 171.610, 70.610], ["M9", 171.610, 72.610], ["M9", 171.610, 74.610], ["M9", 171.610, 76.610], ["M9", 196.610, 35.610], ["M9", 196.610, 37.610], ["M9", 196.610, 39.610], ["M9", 196.610, 41.610], ["M9", 196.610, 43.610], ["M9", 196.610, 45.610], ["M9", 196.610, 47.610], ["M9", 196.610, 49.610], ["M9", 196.610, 51.610], ["M9", 196.610, 85.610], ["M9", 196.610, 87.610], ["M9", 196.610, 89.610], ["M9", 196.610, 91.610], ["M9", 196.610, 93.610], ["M9", 196.610, 95.610], ["M9", 196.610, 97.610], ["M9", 196.610, 99.610], ["M9", 196.610, 101.610]]
sources.VSS = [["M9", 15.610, 35.610], ["M9", 15.610, 37.610], ["M9", 15.610, 39.610], ["M9", 15.610, 41.610], ["M9", 15.610, 43.610], ["M9", 15.610, 45.610], ["M9", 15.610, 47.610], ["M9", 15.610, 49.610], ["M9", 15.610, 51.610], ["M9", 15.610, 85.610], ["M9", 15.610, 87.610], ["M9", 15.610, 89.610], ["M9", 15.610, 91.610], ["M9", 15.610, 93.610], ["M9", 15.610, 95.610], ["M9", 15.610, 97.610], ["M9", 15.610, 99.610], ["M9", 15.610, 101.610], ["M9", 15.610, 135.610], ["M9", 15.610, 137.610], ["M9", 15.610, 139.610], ["M9", 15.610, 141.610], ["M9", 15.610, 143.610], ["M9", 15.610, 145.610], ["M9", 15.610, 147.610], ["M9", 15.610, 149.610], ["M9", 15.610, 151.610], ["M9", 15.610, 185.610], ["M9", 15.610, 187.610], ["M9", 15.610, 189.610], ["M9", 15.610, 191.610], ["M9", 15.610, 193.610], ["M9", 15.610, 195.610], ["M9", 15.610, 197.610], ["M9", 15.610, 199.610], ["M9", 15.610, 201.610], ["M9", 40.610, 10.610], ["M9", 40.610, 12.610], ["M9", 40.610, 14.610], ["M9", 40.610, 16.610], ["M9", 40.610, 18.610], ["M9", 40.610, 20.610], ["M9", 40.610, 22.610], ["M9", 40.610, 24.610], ["M9", 40.610, 26.610], ["M9", 40.610, 60.610], ["M9", 40.610, 62.610], ["M9", 40.610, 64.610], ["M9", 40.610, 66.610], ["M9", 40.610, 68.610], ["M9", 40.610, 70.610], ["M9", 40.610, 72.610], ["M9", 40.610, 74.610], ["M9", 40.610, 76.610], ["M9", 40.610, 110.610], ["M9", 40.610, 112.610], ["M9", 40.610, 114.610], ["M9", 40.610, 116.610], ["M9", 40.610, 118.610], ["M9", 40.610, 120.610], ["M9", 40.610, 122.610], ["M9", 40.610, 124.610], ["M9", 40.610, 126.610], ["M9", 40.610, 160.610], ["M9", 40.610, 162.610], ["M9", 40.610, 164.610], ["M9", 40.610, 166.610], ["M9", 40.610, 168.610], ["M9", 40.610, 170.610], ["M9", 40.610, 172.610], ["M9", 40.610, 174.610], ["M9", 40.610, 176.610], ["M9", 65.610, 35.610], ["M9", 65.610, 37.610], ["M9", 65.610, 39.610], ["M9", 65.610, 41.610], ["M9", 65.610, 43.610], ["M9", 65.610, 45.610], ["M9", 65.610, 47.610], ["M9", 65.610, 49.610], ["M9", 65.610, 51.610], ["M9", 65.610, 85.610], ["M9", 65.610, 87.610], ["M9", 65.610, 89.610], ["M9", 65.610, 91.610], ["M9", 65.610, 93.610], ["M9", 65.610, 95.610], ["M9", 65.610, 97.610], ["M9", 65.610, 99.610], ["M9", 65.610, 101.610], ["M9", 65.610, 135.610], ["M9", 65.610, 137.610], ["M9", 65.610, 139.610], ["M9", 65.610, 141.610], ["M9", 65.610, 143.610], ["M9", 65.610, 145.610], ["M9", 65.610, 147.610], ["M9", 65.610, 149.610], ["M9", 65.610, 151.610], ["M9", 65.610, 185.610], ["M9", 65.610, 187.610], ["M9", 65.610, 189.610], ["M9", 65.610, 191.610], ["M9", 65.610, 193.610], ["M9", 65.610, 195.610], ["M9", 65.610, 197.610], ["M9", 65.610, 199.610], ["M9", 65.610, 201.610], ["M9", 90.610, 10.610], ["M9", 90.610, 12.610], ["M9", 90.610, 14.610], ["M9", 90.610, 16.610], ["M9", 90.610, 18.610], ["M9", 90.610, 20.610], ["M9", 90.610, 22.610], ["M9", 90.610, 24.610], ["M9", 90.610, 26.610], ["M9", 90.610, 60.610], ["M9", 90.610, 62.610], ["M9", 90.610, 64.610], ["M9", 90.610, 66.610], ["M9", 90.610, 68.610], ["M9", 90.610, 70.610], ["M9", 90.610, 72.610], ["M9", 90.610, 74.610], ["M9", 90.610, 76.610], ["M9", 90.610, 110.610], ["M9", 90.610, 112.610], ["M9", 90.610, 114.610], ["M9", 90.610, 116.610], ["M9", 90.610, 118.610], ["M9", 90.610, 120.610], ["M9", 90.610, 122.610], ["M9", 90.610, 124.610], ["M9", 90.610, 126.610], ["M9", 90.610, 160.610], ["M9", 90.610, 162.610], ["M9", 90.610, 164.610], ["M9", 90.610, 166.610], ["M9", 90.610, 168.610], ["M9", 90.610, 170.610], ["M9", 90.610, 172.610], ["M9", 90.610, 174.610], ["M9", 90.610, 176.610], ["M9", 115.610, 35.610], ["M9", 115.610, 37.610], ["M9", 115.610, 39.610], ["M9", 115.610, 41.610], ["M9", 115.610, 43.610], ["M9", 115.610, 45.610], ["M9", 115.610, 47.610], ["M9", 115.610, 49.610], ["M9", 115.610, 51.610], ["M9", 115.610, 85.610], ["M9", 115.610, 87.610], ["M9", 115.610, 89.610], ["M9", 115.610, 91.610], ["M9", 115.610, 93.610], ["M9", 115.610, 95.610], ["M9", 115.610, 97.610], ["M9", 115.610, 99.610], ["M9", 115.610, 101.610], ["M9", 140.610, 10.610], ["M9", 140.610, 12.610], ["M9", 140.610, 14.610], ["M9", 140.610, 16.610], ["M9", 140.610, 18.610], ["M9", 140.610, 20.610], ["M9", 140.610, 22.610], ["M9", 140.610, 24.610], ["M9", 140.610, 26.610], ["M9", 140.610, 60.610], ["M9", 140.610, 62.610], ["M9", 140.610, 64.610], ["M9", 140.610, 66.610], ["M9", 140.610, 68.610], ["M9", 140.610, 70.610], ["M9", 140.610, 72.610], ["M9", 140.610, 74.610], ["M9", 140.610, 76.610], ["M9", 165.610, 35.610], ["M9", 165.610, 37.610], ["M9", 165.610, 39.610], ["M9", 165.610, 41.610], ["M9", 165.610, 43.610], ["M9", 165.610, 45.610], ["M9", 165.610, 47.610], ["M9", 165.610, 49.610], ["M9", 165.610, 51.610], ["M9", 165.610, 85.610], ["M9", 165.610, 87.610], ["M9", 165.610, 89.610], ["M9", 165.610, 91.610], ["M9", 165.610, 93.610], ["M9", 165.610, 95.610], ["M9", 165.610, 97.610], ["M9", 165.610, 99.610], ["M9", 165.610, 101.610], ["M9", 190.610, 10.610], ["M9", 190.610, 12.610], ["M9", 190.610, 14.610], ["M9", 190.610, 16.610], ["M9", 190.610, 18.610], ["M9", 190.610, 20.610], ["M9", 190.610, 22.610], ["M9", 190.610, 24.610], ["M9", 190.610, 26.610], ["M9", 190.610, 60.610], ["M9", 190.610, 62.610], ["M9", 190.610, 64.610], ["M9", 190.610, 66.610], ["M9", 190.610, 68.610], ["M9", 190.610, 70.610], ["M9", 190.610, 72.610], ["M9", 190.610, 74.610], ["M9", 190.610, 76.610]]
