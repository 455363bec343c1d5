# source points on the M9 straps under each bump, written by flow/top_pdn.tcl
[power]
sources.VDD = [["M9", 42.384, 29.200], ["M9", 42.384, 31.600], ["M9", 42.384, 34.000], ["M9", 46.384, 29.200], ["M9", 46.384, 31.600], ["M9", 46.384, 34.000], ["M9", 42.384, 79.200], ["M9", 42.384, 81.600], ["M9", 42.384, 84.000], ["M9", 46.384, 79.200], ["M9", 46.384, 81.600], ["M9", 46.384, 84.000], ["M9", 42.384, 129.200], ["M9", 42.384, 131.600], ["M9", 42.384, 134.000], ["M9", 46.384, 129.200], ["M9", 46.384, 131.600], ["M9", 46.384, 134.000], ["M9", 42.384, 179.200], ["M9", 42.384, 181.600], ["M9", 42.384, 184.000], ["M9", 46.384, 179.200], ["M9", 46.384, 181.600], ["M9", 46.384, 184.000], ["M9", 42.384, 229.200], ["M9", 42.384, 231.600], ["M9", 42.384, 234.000], ["M9", 46.384, 229.200], ["M9", 46.384, 231.600], ["M9", 46.384, 234.000], ["M9", 42.384, 279.200], ["M9", 42.384, 281.600], ["M9", 42.384, 284.000], ["M9", 46.384, 279.200], ["M9", 46.384, 281.600], ["M9", 46.384, 284.000], ["M9", 92.384, 29.200], ["M9", 92.384, 31.600], ["M9", 92.384, 34.000], ["M9", 96.384, 29.200], ["M9", 96.384, 31.600], ["M9", 96.384, 34.000], ["M9", 92.384, 79.200], ["M9", 92.384, 81.600], ["M9", 92.384, 84.000], ["M9", 96.384, 79.200], ["M9", 96.384, 81.600], ["M9", 96.384, 84.000], ["M9", 92.384, 129.200], ["M9", 92.384, 131.600], ["M9", 92.384, 134.000], ["M9", 96.384, 129.200], ["M9", 96.384, 131.600], ["M9", 96.384, 134.000], ["M9", 92.384, 179.200], ["M9", 92.384, 181.600], ["M9", 92.384, 184.000], ["M9", 96.384, 179.200], ["M9", 96.384, 181.600], ["M9", 96.384, 184.000], ["M9", 92.384, 229.200], ["M9", 92.384, 231.600], ["M9", 92.384, 234.000], ["M9", 96.384, 229.200], ["M9", 96.384, 231.600], ["M9", 96.384, 234.000], ["M9", 92.384, 279.200], ["M9", 92.384, 281.600], ["M9", 92.384, 284.000], ["M9", 96.384, 279.200], ["M9", 96.384, 281.600], ["M9", 96.384, 284.000], ["M9", 142.384, 29.200], ["M9", 142.384, 31.600], ["M9", 142.384, 34.000], ["M9", 146.384, 29.200], ["M9", 146.384, 31.600], ["M9", 146.384, 34.000], ["M9", 142.384, 79.200], ["M9", 142.384, 81.600], ["M9", 142.384, 84.000], ["M9", 146.384, 79.200], ["M9", 146.384, 81.600], ["M9", 146.384, 84.000], ["M9", 142.384, 129.200], ["M9", 142.384, 131.600], ["M9", 142.384, 134.000], ["M9", 146.384, 129.200], ["M9", 146.384, 131.600], ["M9", 146.384, 134.000], ["M9", 142.384, 179.200], ["M9", 142.384, 181.600], ["M9", 142.384, 184.000], ["M9", 146.384, 179.200], ["M9", 146.384, 181.600], ["M9", 146.384, 184.000], ["M9", 142.384, 229.200], ["M9", 142.384, 231.600], ["M9", 142.384, 234.000], ["M9", 146.384, 229.200], ["M9", 146.384, 231.600], ["M9", 146.384, 234.000], ["M9", 142.384, 279.200], ["M9", 142.384, 281.600], ["M9", 142.384, 284.000], ["M9", 146.384, 279.200], ["M9", 146.384, 281.600], ["M9", 146.384, 284.000], ["M9", 192.384, 29.200], ["M9", 192.384, 31.600], ["M9", 192.384, 34.000], ["M9", 196.384, 29.200], ["M9", 196.384, 31.600], ["M9", 196.384, 34.000], ["M9", 192.384, 79.200], ["M9", 192.384, 81.600], ["M9", 192.384, 84.000], ["M9", 196.384, 79.200], ["M9", 196.384, 81.600], ["M9", 196.384, 84.000], ["M9", 192.384, 129.200], ["M9", 192.384, 131.600], ["M9", 192.384, 134.000], ["M9", 196.384, 129.200], ["M9", 196.384, 131.600], ["M9", 196.384, 134.000], ["M9", 192.384, 179.200], ["M9", 192.384, 181.600], ["M9", 192.384, 184.000], ["M9", 196.384, 179.200], ["M9", 196.384, 181.600], ["M9", 196.384, 184.000], ["M9", 192.384, 229.200], ["M9", 192.384, 231.600], ["M9", 192.384, 234.000], ["M9", 196.384, 229.200], ["M9", 196.384, 231.600], ["M9", 196.384, 234.000], ["M9", 192.384, 279.200], ["M9", 192.384, 281.600], ["M9", 192.384, 284.000], ["M9", 196.384, 279.200], ["M9", 196.384, 281.600], ["M9", 196.384, 284.000], ["M9", 242.384, 29.200], ["M9", 242.384, 31.600], ["M9", 242.384, 34.000], ["M9", 246.384, 29.200], ["M9", 246.384, 31.600], ["M9", 246.384, 34.000], ["M9", 242.384, 79.200], ["M9", 242.384, 81.600], ["M9", 242.384, 84.000], ["M9", 246.384, 79.200], ["M9", 246.384, 81.600], ["M9", 246.384, 84.000], ["M9", 242.384, 129.200], ["M9", 242.384, 131.600], ["M9", 242.384, 134.000], ["M9", 246.384, 129.200], ["M9", 246.384, 131.600], ["M9", 246.384, 134.000], ["M9", 242.384, 179.200], ["M9", 242.384, 181.600], ["M9", 242.384, 184.000], ["M9", 246.384, 179.200], ["M9", 246.384, 181.600], ["M9", 246.384, 184.000], ["M9", 242.384, 229.200], ["M9", 242.384, 231.600], ["M9", 242.384, 234.000], ["M9", 246.384, 229.200], ["M9", 246.384, 231.600], ["M9", 246.384, 234.000], ["M9", 242.384, 279.200], ["M9", 242.384, 281.600], ["M9", 242.384, 284.000], ["M9", 246.384, 279.200], ["M9", 246.384, 281.600], ["M9", 246.384, 284.000], ["M9", 292.384, 29.200], ["M9", 292.384, 31.600], ["M9", 292.384, 34.000], ["M9", 296.384, 29.200], ["M9", 296.384, 31.600], ["M9", 296.384, 34.000], ["M9", 292.384, 79.200], ["M9", 292.384, 81.600], ["M9", 292.384, 84.000], ["M9", 296.384, 79.200], ["M9", 296.384, 81.600], ["M9", 296.384, 84.000], ["M9", 292.384, 129.200], ["M9", 292.384, 131.600], ["M9", 292.384, 134.000], ["M9", 296.384, 129.200], ["M9", 296.384, 131.600], ["M9", 296.384, 134.000], ["M9", 292.384, 179.200], ["M9", 292.384, 181.600], ["M9", 292.384, 184.000], ["M9", 296.384, 179.200], ["M9", 296.384, 181.600], ["M9", 296.384, 184.000], ["M9", 292.384, 229.200], ["M9", 292.384, 231.600], ["M9", 292.384, 234.000], ["M9", 296.384, 229.200], ["M9", 296.384, 231.600], ["M9", 296.384, 234.000], ["M9", 292.384, 279.200], ["M9", 292.384, 281.600], ["M9", 292.384, 284.000], ["M9", 296.384, 279.200], ["M9", 296.384, 281.600], ["M9", 296.384, 284.000], ["M9", 342.384, 29.200], ["M9", 342.384, 31.600], ["M9", 342.384, 34.000], ["M9", 346.384, 29.200], ["M9", 346.384, 31.600], ["M9", 346.384, 34.000], ["M9", 342.384, 79.200], ["M9", 342.384, 81.600], ["M9", 342.384, 84.000], ["M9", 346.384, 79.200], ["M9", 346.384, 81.600], ["M9", 346.384, 84.000], ["M9", 342.384, 129.200], ["M9", 342.384, 131.600], ["M9", 342.384, 134.000], ["M9", 346.384, 129.200], ["M9", 346.384, 131.600], ["M9", 346.384, 134.000], ["M9", 342.384, 179.200], ["M9", 342.384, 181.600], ["M9", 342.384, 184.000], ["M9", 346.384, 179.200], ["M9", 346.384, 181.600], ["M9", 346.384, 184.000], ["M9", 342.384, 229.200], ["M9", 342.384, 231.600], ["M9", 342.384, 234.000], ["M9", 346.384, 229.200], ["M9", 346.384, 231.600], ["M9", 346.384, 234.000], ["M9", 342.384, 279.200], ["M9", 342.384, 281.600], ["M9", 342.384, 284.000], ["M9", 346.384, 279.200], ["M9", 346.384, 281.600], ["M9", 346.384, 284.000], ["M9", 392.384, 29.200], ["M9", 392.384, 31.600], ["M9", 392.384, 34.000], ["M9", 396.384, 29.200], ["M9", 396.384, 31.600], ["M9", 396.384, 34.000], ["M9", 392.384, 79.200], ["M9", 392.384, 81.600], ["M9", 392.384, 84.000], ["M9", 396.384, 79.200], ["M9", 396.384, 81.600], ["M9", 396.384, 84.000], ["M9", 392.384, 129.200], ["M9", 392.384, 131.600], ["M9", 392.384, 134.000], ["M9", 396.384, 129.200], ["M9", 396.384, 131.600], ["M9", 396.384, 134.000], ["M9", 392.384, 179.200], ["M9", 392.384, 181.600], ["M9", 392.384, 184.000], ["M9", 396.384, 179.200], ["M9", 396.384, 181.600], ["M9", 396.384, 184.000], ["M9", 392.384, 229.200], ["M9", 392.384, 231.600], ["M9", 392.384, 234.000], ["M9", 396.384, 229.200], ["M9", 396.384, 231.600], ["M9", 396.384, 234.000], ["M9", 392.384, 279.200], ["M9", 392.384, 281.600], ["M9", 392.384, 284.000], ["M9", 396.384, 279.200], ["M9", 396.384, 281.600], ["M9", 396.384, 284.000]]
sources.VSS = [["M9", 17.384, 4.200], ["M9", 17.384, 6.600], ["M9", 17.384, 9.000], ["M9", 21.384, 4.200], ["M9", 21.384, 6.600], ["M9", 21.384, 9.000], ["M9", 17.384, 54.200], ["M9", 17.384, 56.600], ["M9", 17.384, 59.000], ["M9", 21.384, 54.200], ["M9", 21.384, 56.600], ["M9", 21.384, 59.000], ["M9", 17.384, 104.200], ["M9", 17.384, 106.600], ["M9", 17.384, 109.000], ["M9", 21.384, 104.200], ["M9", 21.384, 106.600], ["M9", 21.384, 109.000], ["M9", 17.384, 154.200], ["M9", 17.384, 156.600], ["M9", 17.384, 159.000], ["M9", 21.384, 154.200], ["M9", 21.384, 156.600], ["M9", 21.384, 159.000], ["M9", 17.384, 204.200], ["M9", 17.384, 206.600], ["M9", 17.384, 209.000], ["M9", 21.384, 204.200], ["M9", 21.384, 206.600], ["M9", 21.384, 209.000], ["M9", 17.384, 254.200], ["M9", 17.384, 256.600], ["M9", 17.384, 259.000], ["M9", 21.384, 254.200], ["M9", 21.384, 256.600], ["M9", 21.384, 259.000], ["M9", 17.384, 304.200], ["M9", 17.384, 306.600], ["M9", 17.384, 309.000], ["M9", 21.384, 304.200], ["M9", 21.384, 306.600], ["M9", 21.384, 309.000], ["M9", 67.384, 4.200], ["M9", 67.384, 6.600], ["M9", 67.384, 9.000], ["M9", 71.384, 4.200], ["M9", 71.384, 6.600], ["M9", 71.384, 9.000], ["M9", 67.384, 54.200], ["M9", 67.384, 56.600], ["M9", 67.384, 59.000], ["M9", 71.384, 54.200], ["M9", 71.384, 56.600], ["M9", 71.384, 59.000], ["M9", 67.384, 104.200], ["M9", 67.384, 106.600], ["M9", 67.384, 109.000], ["M9", 71.384, 104.200], ["M9", 71.384, 106.600], ["M9", 71.384, 109.000], ["M9", 67.384, 154.200], ["M9", 67.384, 156.600], ["M9", 67.384, 159.000], ["M9", 71.384, 154.200], ["M9", 71.384, 156.600], ["M9", 71.384, 159.000], ["M9", 67.384, 204.200], ["M9", 67.384, 206.600], ["M9", 67.384, 209.000], ["M9", 71.384, 204.200], ["M9", 71.384, 206.600], ["M9", 71.384, 209.000], ["M9", 67.384, 254.200], ["M9", 67.384, 256.600], ["M9", 67.384, 259.000], ["M9", 71.384, 254.200], ["M9", 71.384, 256.600], ["M9", 71.384, 259.000], ["M9", 67.384, 304.200], ["M9", 67.384, 306.600], ["M9", 67.384, 309.000], ["M9", 71.384, 304.200], ["M9", 71.384, 306.600], ["M9", 71.384, 309.000], ["M9", 117.384, 4.200], ["M9", 117.384, 6.600], ["M9", 117.384, 9.000], ["M9", 121.384, 4.200], ["M9", 121.384, 6.600], ["M9", 121.384, 9.000], ["M9", 117.384, 54.200], ["M9", 117.384, 56.600], ["M9", 117.384, 59.000], ["M9", 121.384, 54.200], ["M9", 121.384, 56.600], ["M9", 121.384, 59.000], ["M9", 117.384, 104.200], ["M9", 117.384, 106.600], ["M9", 117.384, 109.000], ["M9", 121.384, 104.200], ["M9", 121.384, 106.600], ["M9", 121.384, 109.000], ["M9", 117.384, 154.200], ["M9", 117.384, 156.600], ["M9", 117.384, 159.000], ["M9", 121.384, 154.200], ["M9", 121.384, 156.600], ["M9", 121.384, 159.000], ["M9", 117.384, 204.200], ["M9", 117.384, 206.600], ["M9", 117.384, 209.000], ["M9", 121.384, 204.200], ["M9", 121.384, 206.600], ["M9", 121.384, 209.000], ["M9", 117.384, 254.200], ["M9", 117.384, 256.600], ["M9", 117.384, 259.000], ["M9", 121.384, 254.200], ["M9", 121.384, 256.600], ["M9", 121.384, 259.000], ["M9", 117.384, 304.200], ["M9", 117.384, 306.600], ["M9", 117.384, 309.000], ["M9", 121.384, 304.200], ["M9", 121.384, 306.600], ["M9", 121.384, 309.000], ["M9", 167.384, 4.200], ["M9", 167.384, 6.600], ["M9", 167.384, 9.000], ["M9", 171.384, 4.200], ["M9", 171.384, 6.600], ["M9", 171.384, 9.000], ["M9", 167.384, 54.200], ["M9", 167.384, 56.600], ["M9", 167.384, 59.000], ["M9", 171.384, 54.200], ["M9", 171.384, 56.600], ["M9", 171.384, 59.000], ["M9", 167.384, 104.200], ["M9", 167.384, 106.600], ["M9", 167.384, 109.000], ["M9", 171.384, 104.200], ["M9", 171.384, 106.600], ["M9", 171.384, 109.000], ["M9", 167.384, 154.200], ["M9", 167.384, 156.600], ["M9", 167.384, 159.000], ["M9", 171.384, 154.200], ["M9", 171.384, 156.600], ["M9", 171.384, 159.000], ["M9", 167.384, 204.200], ["M9", 167.384, 206.600], ["M9", 167.384, 209.000], ["M9", 171.384, 204.200], ["M9", 171.384, 206.600], ["M9", 171.384, 209.000], ["M9", 167.384, 254.200], ["M9", 167.384, 256.600], ["M9", 167.384, 259.000], ["M9", 171.384, 254.200], ["M9", 171.384, 256.600], ["M9", 171.384, 259.000], ["M9", 167.384, 304.200], ["M9", 167.384, 306.600], ["M9", 167.384, 309.000], ["M9", 171.384, 304.200], ["M9", 171.384, 306.600], ["M9", 171.384, 309.000], ["M9", 217.384, 4.200], ["M9", 217.384, 6.600], ["M9", 217.384, 9.000], ["M9", 221.384, 4.200], ["M9", 221.384, 6.600], ["M9", 221.384, 9.000], ["M9", 217.384, 54.200], ["M9", 217.384, 56.600], ["M9", 217.384, 59.000], ["M9", 221.384, 54.200], ["M9", 221.384, 56.600], ["M9", 221.384, 59.000], ["M9", 217.384, 104.200], ["M9", 217.384, 106.600], ["M9", 217.384, 109.000], ["M9", 221.384, 104.200], ["M9", 221.384, 106.600], ["M9", 221.384, 109.000], ["M9", 217.384, 154.200], ["M9", 217.384, 156.600], ["M9", 217.384, 159.000], ["M9", 221.384, 154.200], ["M9", 221.384, 156.600], ["M9", 221.384, 159.000], ["M9", 217.384, 204.200], ["M9", 217.384, 206.600], ["M9", 217.384, 209.000], ["M9", 221.384, 204.200], ["M9", 221.384, 206.600], ["M9", 221.384, 209.000], ["M9", 217.384, 254.200], ["M9", 217.384, 256.600], ["M9", 217.384, 259.000], ["M9", 221.384, 254.200], ["M9", 221.384, 256.600], ["M9", 221.384, 259.000], ["M9", 217.384, 304.200], ["M9", 217.384, 306.600], ["M9", 217.384, 309.000], ["M9", 221.384, 304.200], ["M9", 221.384, 306.600], ["M9", 221.384, 309.000], ["M9", 267.384, 4.200], ["M9", 267.384, 6.600], ["M9", 267.384, 9.000], ["M9", 271.384, 4.200], ["M9", 271.384, 6.600], ["M9", 271.384, 9.000], ["M9", 267.384, 54.200], ["M9", 267.384, 56.600], ["M9", 267.384, 59.000], ["M9", 271.384, 54.200], ["M9", 271.384, 56.600], ["M9", 271.384, 59.000], ["M9", 267.384, 104.200], ["M9", 267.384, 106.600], ["M9", 267.384, 109.000], ["M9", 271.384, 104.200], ["M9", 271.384, 106.600], ["M9", 271.384, 109.000], ["M9", 267.384, 154.200], ["M9", 267.384, 156.600], ["M9", 267.384, 159.000], ["M9", 271.384, 154.200], ["M9", 271.384, 156.600], ["M9", 271.384, 159.000], ["M9", 267.384, 204.200], ["M9", 267.384, 206.600], ["M9", 267.384, 209.000], ["M9", 271.384, 204.200], ["M9", 271.384, 206.600], ["M9", 271.384, 209.000], ["M9", 267.384, 254.200], ["M9", 267.384, 256.600], ["M9", 267.384, 259.000], ["M9", 271.384, 254.200], ["M9", 271.384, 256.600], ["M9", 271.384, 259.000], ["M9", 267.384, 304.200], ["M9", 267.384, 306.600], ["M9", 267.384, 309.000], ["M9", 271.384, 304.200], ["M9", 271.384, 306.600], ["M9", 271.384, 309.000], ["M9", 317.384, 4.200], ["M9", 317.384, 6.600], ["M9", 317.384, 9.000], ["M9", 321.384, 4.200], ["M9", 321.384, 6.600], ["M9", 321.384, 9.000], ["M9", 317.384, 54.200], ["M9", 317.384, 56.600], ["M9", 317.384, 59.000], ["M9", 321.384, 54.200], ["M9", 321.384, 56.600], ["M9", 321.384, 59.000], ["M9", 317.384, 104.200], ["M9", 317.384, 106.600], ["M9", 317.384, 109.000], ["M9", 321.384, 104.200], ["M9", 321.384, 106.600], ["M9", 321.384, 109.000], ["M9", 317.384, 154.200], ["M9", 317.384, 156.600], ["M9", 317.384, 159.000], ["M9", 321.384, 154.200], ["M9", 321.384, 156.600], ["M9", 321.384, 159.000], ["M9", 317.384, 204.200], ["M9", 317.384, 206.600], ["M9", 317.384, 209.000], ["M9", 321.384, 204.200], ["M9", 321.384, 206.600], ["M9", 321.384, 209.000], ["M9", 317.384, 254.200], ["M9", 317.384, 256.600], ["M9", 317.384, 259.000], ["M9", 321.384, 254.200], ["M9", 321.384, 256.600], ["M9", 321.384, 259.000], ["M9", 317.384, 304.200], ["M9", 317.384, 306.600], ["M9", 317.384, 309.000], ["M9", 321.384, 304.200], ["M9", 321.384, 306.600], ["M9", 321.384, 309.000], ["M9", 367.384, 4.200], ["M9", 367.384, 6.600], ["M9", 367.384, 9.000], ["M9", 371.384, 4.200], ["M9", 371.384, 6.600], ["M9", 371.384, 9.000], ["M9", 367.384, 54.200], ["M9", 367.384, 56.600], ["M9", 367.384, 59.000], ["M9", 371.384, 54.200], ["M9", 371.384, 56.600], ["M9", 371.384, 59.000], ["M9", 367.384, 104.200], ["M9", 367.384, 106.600], ["M9", 367.384, 109.000], ["M9", 371.384, 104.200], ["M9", 371.384, 106.600], ["M9", 371.384, 109.000], ["M9", 367.384, 154.200], ["M9", 367.384, 156.600], ["M9", 367.384, 159.000], ["M9", 371.384, 154.200], ["M9", 371.384, 156.600], ["M9", 371.384, 159.000], ["M9", 367.384, 204.200], ["M9", 367.384, 206.600], ["M9", 367.384, 209.000], ["M9", 371.384, 204.200], ["M9", 371.384, 206.600], ["M9", 371.384, 209.000], ["M9", 367.384, 254.200], ["M9", 367.384, 256.600], ["M9", 367.384, 259.000], ["M9", 371.384, 254.200], ["M9", 371.384, 256.600], ["M9", 371.384, 259.000], ["M9", 367.384, 304.200], ["M9", 367.384, 306.600], ["M9", 367.384, 309.000], ["M9", 371.384, 304.200], ["M9", 371.384, 306.600], ["M9", 371.384, 309.000], ["M9", 417.384, 4.200], ["M9", 417.384, 6.600], ["M9", 417.384, 9.000], ["M9", 421.384, 4.200], ["M9", 421.384, 6.600], ["M9", 421.384, 9.000], ["M9", 417.384, 54.200], ["M9", 417.384, 56.600], ["M9", 417.384, 59.000], ["M9", 421.384, 54.200], ["M9", 421.384, 56.600], ["M9", 421.384, 59.000], ["M9", 417.384, 104.200], ["M9", 417.384, 106.600], ["M9", 417.384, 109.000], ["M9", 421.384, 104.200], ["M9", 421.384, 106.600], ["M9", 421.384, 109.000], ["M9", 417.384, 154.200], ["M9", 417.384, 156.600], ["M9", 417.384, 159.000], ["M9", 421.384, 154.200], ["M9", 421.384, 156.600], ["M9", 421.384, 159.000], ["M9", 417.384, 204.200], ["M9", 417.384, 206.600], ["M9", 417.384, 209.000], ["M9", 421.384, 204.200], ["M9", 421.384, 206.600], ["M9", 421.384, 209.000], ["M9", 417.384, 254.200], ["M9", 417.384, 256.600], ["M9", 417.384, 259.000], ["M9", 421.384, 254.200], ["M9", 421.384, 256.600], ["M9", 421.384, 259.000], ["M9", 417.384, 304.200], ["M9", 417.384, 306.600], ["M9", 417.384, 309.000], ["M9", 421.384, 304.200], ["M9", 421.384, 306.600], ["M9", 421.384, 309.000]]
sources.VDD_TS = [["M9", 208.584, 154.200], ["M9", 208.584, 156.600], ["M9", 208.584, 159.000], ["M9", 212.584, 154.200], ["M9", 212.584, 156.600], ["M9", 212.584, 159.000]]
