# source points on the M9 straps under each bump, written by flow/top_pdn.tcl
[power]
sources.VDD = [["M9", 42.384, 31.360], ["M9", 42.384, 33.760], ["M9", 42.384, 36.160], ["M9", 46.384, 31.360], ["M9", 46.384, 33.760], ["M9", 46.384, 36.160], ["M9", 42.384, 81.360], ["M9", 42.384, 83.760], ["M9", 42.384, 86.160], ["M9", 46.384, 81.360], ["M9", 46.384, 83.760], ["M9", 46.384, 86.160], ["M9", 42.384, 131.360], ["M9", 42.384, 133.760], ["M9", 42.384, 136.160], ["M9", 46.384, 131.360], ["M9", 46.384, 133.760], ["M9", 46.384, 136.160], ["M9", 42.384, 181.360], ["M9", 42.384, 183.760], ["M9", 42.384, 186.160], ["M9", 46.384, 181.360], ["M9", 46.384, 183.760], ["M9", 46.384, 186.160], ["M9", 42.384, 231.360], ["M9", 42.384, 233.760], ["M9", 42.384, 236.160], ["M9", 46.384, 231.360], ["M9", 46.384, 233.760], ["M9", 46.384, 236.160], ["M9", 42.384, 281.360], ["M9", 42.384, 283.760], ["M9", 42.384, 286.160], ["M9", 46.384, 281.360], ["M9", 46.384, 283.760], ["M9", 46.384, 286.160], ["M9", 92.384, 31.360], ["M9", 92.384, 33.760], ["M9", 92.384, 36.160], ["M9", 96.384, 31.360], ["M9", 96.384, 33.760], ["M9", 96.384, 36.160], ["M9", 92.384, 81.360], ["M9", 92.384, 83.760], ["M9", 92.384, 86.160], ["M9", 96.384, 81.360], ["M9", 96.384, 83.760], ["M9", 96.384, 86.160], ["M9", 92.384, 131.360], ["M9", 92.384, 133.760], ["M9", 92.384, 136.160], ["M9", 96.384, 131.360], ["M9", 96.384, 133.760], ["M9", 96.384, 136.160], ["M9", 92.384, 181.360], ["M9", 92.384, 183.760], ["M9", 92.384, 186.160], ["M9", 96.384, 181.360], ["M9", 96.384, 183.760], ["M9", 96.384, 186.160], ["M9", 92.384, 231.360], ["M9", 92.384, 233.760], ["M9", 92.384, 236.160], ["M9", 96.384, 231.360], ["M9", 96.384, 233.760], ["M9", 96.384, 236.160], ["M9", 92.384, 281.360], ["M9", 92.384, 283.760], ["M9", 92.384, 286.160], ["M9", 96.384, 281.360], ["M9", 96.384, 283.760], ["M9", 96.384, 286.160], ["M9", 142.384, 31.360], ["M9", 142.384, 33.760], ["M9", 142.384, 36.160], ["M9", 146.384, 31.360], ["M9", 146.384, 33.760], ["M9", 146.384, 36.160], ["M9", 142.384, 81.360], ["M9", 142.384, 83.760], ["M9", 142.384, 86.160], ["M9", 146.384, 81.360], ["M9", 146.384, 83.760], ["M9", 146.384, 86.160], ["M9", 142.384, 131.360], ["M9", 142.384, 133.760], ["M9", 142.384, 136.160], ["M9", 146.384, 131.360], ["M9", 146.384, 133.760], ["M9", 146.384, 136.160], ["M9", 142.384, 181.360], ["M9", 142.384, 183.760], ["M9", 142.384, 186.160], ["M9", 146.384, 181.360], ["M9", 146.384, 183.760], ["M9", 146.384, 186.160], ["M9", 142.384, 231.360], ["M9", 142.384, 233.760], ["M9", 142.384, 236.160], ["M9", 146.384, 231.360], ["M9", 146.384, 233.760], ["M9", 146.384, 236.160], ["M9", 142.384, 281.360], ["M9", 142.384, 283.760], ["M9", 142.384, 286.160], ["M9", 146.384, 281.360], ["M9", 146.384, 283.760], ["M9", 146.384, 286.160], ["M9", 192.384, 31.360], ["M9", 192.384, 33.760], ["M9", 192.384, 36.160], ["M9", 196.384, 31.360], ["M9", 196.384, 33.760], ["M9", 196.384, 36.160], ["M9", 192.384, 81.360], ["M9", 192.384, 83.760], ["M9", 192.384, 86.160], ["M9", 196.384, 81.360], ["M9", 196.384, 83.760], ["M9", 196.384, 86.160], ["M9", 192.384, 131.360], ["M9", 192.384, 133.760], ["M9", 192.384, 136.160], ["M9", 196.384, 131.360], ["M9", 196.384, 133.760], ["M9", 196.384, 136.160], ["M9", 192.384, 181.360], ["M9", 192.384, 183.760], ["M9", 192.384, 186.160], ["M9", 196.384, 181.360], ["M9", 196.384, 183.760], ["M9", 196.384, 186.160], ["M9", 192.384, 231.360], ["M9", 192.384, 233.760], ["M9", 192.384, 236.160], ["M9", 196.384, 231.360], ["M9", 196.384, 233.760], ["M9", 196.384, 236.160], ["M9", 192.384, 281.360], ["M9", 192.384, 283.760], ["M9", 192.384, 286.160], ["M9", 196.384, 281.360], ["M9", 196.384, 283.760], ["M9", 196.384, 286.160], ["M9", 242.384, 31.360], ["M9", 242.384, 33.760], ["M9", 242.384, 36.160], ["M9", 246.384, 31.360], ["M9", 246.384, 33.760], ["M9", 246.384, 36.160], ["M9", 242.384, 81.360], ["M9", 242.384, 83.760], ["M9", 242.384, 86.160], ["M9", 246.384, 81.360], ["M9", 246.384, 83.760], ["M9", 246.384, 86.160], ["M9", 242.384, 131.360], ["M9", 242.384, 133.760], ["M9", 242.384, 136.160], ["M9", 246.384, 131.360], ["M9", 246.384, 133.760], ["M9", 246.384, 136.160], ["M9", 242.384, 181.360], ["M9", 242.384, 183.760], ["M9", 242.384, 186.160], ["M9", 246.384, 181.360], ["M9", 246.384, 183.760], ["M9", 246.384, 186.160], ["M9", 242.384, 231.360], ["M9", 242.384, 233.760], ["M9", 242.384, 236.160], ["M9", 246.384, 231.360], ["M9", 246.384, 233.760], ["M9", 246.384, 236.160], ["M9", 242.384, 281.360], ["M9", 242.384, 283.760], ["M9", 242.384, 286.160], ["M9", 246.384, 281.360], ["M9", 246.384, 283.760], ["M9", 246.384, 286.160], ["M9", 292.384, 31.360], ["M9", 292.384, 33.760], ["M9", 292.384, 36.160], ["M9", 296.384, 31.360], ["M9", 296.384, 33.760], ["M9", 296.384, 36.160], ["M9", 292.384, 81.360], ["M9", 292.384, 83.760], ["M9", 292.384, 86.160], ["M9", 296.384, 81.360], ["M9", 296.384, 83.760], ["M9", 296.384, 86.160], ["M9", 292.384, 131.360], ["M9", 292.384, 133.760], ["M9", 292.384, 136.160], ["M9", 296.384, 131.360], ["M9", 296.384, 133.760], ["M9", 296.384, 136.160], ["M9", 292.384, 181.360], ["M9", 292.384, 183.760], ["M9", 292.384, 186.160], ["M9", 296.384, 181.360], ["M9", 296.384, 183.760], ["M9", 296.384, 186.160], ["M9", 292.384, 231.360], ["M9", 292.384, 233.760], ["M9", 292.384, 236.160], ["M9", 296.384, 231.360], ["M9", 296.384, 233.760], ["M9", 296.384, 236.160], ["M9", 292.384, 281.360], ["M9", 292.384, 283.760], ["M9", 292.384, 286.160], ["M9", 296.384, 281.360], ["M9", 296.384, 283.760], ["M9", 296.384, 286.160], ["M9", 342.384, 31.360], ["M9", 342.384, 33.760], ["M9", 342.384, 36.160], ["M9", 346.384, 31.360], ["M9", 346.384, 33.760], ["M9", 346.384, 36.160], ["M9", 342.384, 81.360], ["M9", 342.384, 83.760], ["M9", 342.384, 86.160], ["M9", 346.384, 81.360], ["M9", 346.384, 83.760], ["M9", 346.384, 86.160], ["M9", 342.384, 131.360], ["M9", 342.384, 133.760], ["M9", 342.384, 136.160], ["M9", 346.384, 131.360], ["M9", 346.384, 133.760], ["M9", 346.384, 136.160], ["M9", 342.384, 181.360], ["M9", 342.384, 183.760], ["M9", 342.384, 186.160], ["M9", 346.384, 181.360], ["M9", 346.384, 183.760], ["M9", 346.384, 186.160], ["M9", 342.384, 231.360], ["M9", 342.384, 233.760], ["M9", 342.384, 236.160], ["M9", 346.384, 231.360], ["M9", 346.384, 233.760], ["M9", 346.384, 236.160], ["M9", 342.384, 281.360], ["M9", 342.384, 283.760], ["M9", 342.384, 286.160], ["M9", 346.384, 281.360], ["M9", 346.384, 283.760], ["M9", 346.384, 286.160], ["M9", 392.384, 31.360], ["M9", 392.384, 33.760], ["M9", 392.384, 36.160], ["M9", 396.384, 31.360], ["M9", 396.384, 33.760], ["M9", 396.384, 36.160], ["M9", 392.384, 81.360], ["M9", 392.384, 83.760], ["M9", 392.384, 86.160], ["M9", 396.384, 81.360], ["M9", 396.384, 83.760], ["M9", 396.384, 86.160], ["M9", 392.384, 131.360], ["M9", 392.384, 133.760], ["M9", 392.384, 136.160], ["M9", 396.384, 131.360], ["M9", 396.384, 133.760], ["M9", 396.384, 136.160], ["M9", 392.384, 181.360], ["M9", 392.384, 183.760], ["M9", 392.384, 186.160], ["M9", 396.384, 181.360], ["M9", 396.384, 183.760], ["M9", 396.384, 186.160], ["M9", 392.384, 231.360], ["M9", 392.384, 233.760], ["M9", 392.384, 236.160], ["M9", 396.384, 231.360], ["M9", 396.384, 233.760], ["M9", 396.384, 236.160], ["M9", 392.384, 281.360], ["M9", 392.384, 283.760], ["M9", 392.384, 286.160], ["M9", 396.384, 281.360], ["M9", 396.384, 283.760], ["M9", 396.384, 286.160]]
sources.VSS = [["M9", 17.384, 6.360], ["M9", 17.384, 8.760], ["M9", 17.384, 11.160], ["M9", 21.384, 6.360], ["M9", 21.384, 8.760], ["M9", 21.384, 11.160], ["M9", 17.384, 56.360], ["M9", 17.384, 58.760], ["M9", 17.384, 61.160], ["M9", 21.384, 56.360], ["M9", 21.384, 58.760], ["M9", 21.384, 61.160], ["M9", 17.384, 106.360], ["M9", 17.384, 108.760], ["M9", 17.384, 111.160], ["M9", 21.384, 106.360], ["M9", 21.384, 108.760], ["M9", 21.384, 111.160], ["M9", 17.384, 156.360], ["M9", 17.384, 158.760], ["M9", 17.384, 161.160], ["M9", 21.384, 156.360], ["M9", 21.384, 158.760], ["M9", 21.384, 161.160], ["M9", 17.384, 206.360], ["M9", 17.384, 208.760], ["M9", 17.384, 211.160], ["M9", 21.384, 206.360], ["M9", 21.384, 208.760], ["M9", 21.384, 211.160], ["M9", 17.384, 256.360], ["M9", 17.384, 258.760], ["M9", 17.384, 261.160], ["M9", 21.384, 256.360], ["M9", 21.384, 258.760], ["M9", 21.384, 261.160], ["M9", 17.384, 306.360], ["M9", 17.384, 308.760], ["M9", 17.384, 311.160], ["M9", 21.384, 306.360], ["M9", 21.384, 308.760], ["M9", 21.384, 311.160], ["M9", 67.384, 6.360], ["M9", 67.384, 8.760], ["M9", 67.384, 11.160], ["M9", 71.384, 6.360], ["M9", 71.384, 8.760], ["M9", 71.384, 11.160], ["M9", 67.384, 56.360], ["M9", 67.384, 58.760], ["M9", 67.384, 61.160], ["M9", 71.384, 56.360], ["M9", 71.384, 58.760], ["M9", 71.384, 61.160], ["M9", 67.384, 106.360], ["M9", 67.384, 108.760], ["M9", 67.384, 111.160], ["M9", 71.384, 106.360], ["M9", 71.384, 108.760], ["M9", 71.384, 111.160], ["M9", 67.384, 156.360], ["M9", 67.384, 158.760], ["M9", 67.384, 161.160], ["M9", 71.384, 156.360], ["M9", 71.384, 158.760], ["M9", 71.384, 161.160], ["M9", 67.384, 206.360], ["M9", 67.384, 208.760], ["M9", 67.384, 211.160], ["M9", 71.384, 206.360], ["M9", 71.384, 208.760], ["M9", 71.384, 211.160], ["M9", 67.384, 256.360], ["M9", 67.384, 258.760], ["M9", 67.384, 261.160], ["M9", 71.384, 256.360], ["M9", 71.384, 258.760], ["M9", 71.384, 261.160], ["M9", 67.384, 306.360], ["M9", 67.384, 308.760], ["M9", 67.384, 311.160], ["M9", 71.384, 306.360], ["M9", 71.384, 308.760], ["M9", 71.384, 311.160], ["M9", 117.384, 6.360], ["M9", 117.384, 8.760], ["M9", 117.384, 11.160], ["M9", 121.384, 6.360], ["M9", 121.384, 8.760], ["M9", 121.384, 11.160], ["M9", 117.384, 56.360], ["M9", 117.384, 58.760], ["M9", 117.384, 61.160], ["M9", 121.384, 56.360], ["M9", 121.384, 58.760], ["M9", 121.384, 61.160], ["M9", 117.384, 106.360], ["M9", 117.384, 108.760], ["M9", 117.384, 111.160], ["M9", 121.384, 106.360], ["M9", 121.384, 108.760], ["M9", 121.384, 111.160], ["M9", 117.384, 156.360], ["M9", 117.384, 158.760], ["M9", 117.384, 161.160], ["M9", 121.384, 156.360], ["M9", 121.384, 158.760], ["M9", 121.384, 161.160], ["M9", 117.384, 206.360], ["M9", 117.384, 208.760], ["M9", 117.384, 211.160], ["M9", 121.384, 206.360], ["M9", 121.384, 208.760], ["M9", 121.384, 211.160], ["M9", 117.384, 256.360], ["M9", 117.384, 258.760], ["M9", 117.384, 261.160], ["M9", 121.384, 256.360], ["M9", 121.384, 258.760], ["M9", 121.384, 261.160], ["M9", 117.384, 306.360], ["M9", 117.384, 308.760], ["M9", 117.384, 311.160], ["M9", 121.384, 306.360], ["M9", 121.384, 308.760], ["M9", 121.384, 311.160], ["M9", 167.384, 6.360], ["M9", 167.384, 8.760], ["M9", 167.384, 11.160], ["M9", 171.384, 6.360], ["M9", 171.384, 8.760], ["M9", 171.384, 11.160], ["M9", 167.384, 56.360], ["M9", 167.384, 58.760], ["M9", 167.384, 61.160], ["M9", 171.384, 56.360], ["M9", 171.384, 58.760], ["M9", 171.384, 61.160], ["M9", 167.384, 106.360], ["M9", 167.384, 108.760], ["M9", 167.384, 111.160], ["M9", 171.384, 106.360], ["M9", 171.384, 108.760], ["M9", 171.384, 111.160], ["M9", 167.384, 156.360], ["M9", 167.384, 158.760], ["M9", 167.384, 161.160], ["M9", 171.384, 156.360], ["M9", 171.384, 158.760], ["M9", 171.384, 161.160], ["M9", 167.384, 206.360], ["M9", 167.384, 208.760], ["M9", 167.384, 211.160], ["M9", 171.384, 206.360], ["M9", 171.384, 208.760], ["M9", 171.384, 211.160], ["M9", 167.384, 256.360], ["M9", 167.384, 258.760], ["M9", 167.384, 261.160], ["M9", 171.384, 256.360], ["M9", 171.384, 258.760], ["M9", 171.384, 261.160], ["M9", 167.384, 306.360], ["M9", 167.384, 308.760], ["M9", 167.384, 311.160], ["M9", 171.384, 306.360], ["M9", 171.384, 308.760], ["M9", 171.384, 311.160], ["M9", 217.384, 6.360], ["M9", 217.384, 8.760], ["M9", 217.384, 11.160], ["M9", 221.384, 6.360], ["M9", 221.384, 8.760], ["M9", 221.384, 11.160], ["M9", 217.384, 56.360], ["M9", 217.384, 58.760], ["M9", 217.384, 61.160], ["M9", 221.384, 56.360], ["M9", 221.384, 58.760], ["M9", 221.384, 61.160], ["M9", 217.384, 106.360], ["M9", 217.384, 108.760], ["M9", 217.384, 111.160], ["M9", 221.384, 106.360], ["M9", 221.384, 108.760], ["M9", 221.384, 111.160], ["M9", 217.384, 156.360], ["M9", 217.384, 158.760], ["M9", 217.384, 161.160], ["M9", 221.384, 156.360], ["M9", 221.384, 158.760], ["M9", 221.384, 161.160], ["M9", 217.384, 206.360], ["M9", 217.384, 208.760], ["M9", 217.384, 211.160], ["M9", 221.384, 206.360], ["M9", 221.384, 208.760], ["M9", 221.384, 211.160], ["M9", 217.384, 256.360], ["M9", 217.384, 258.760], ["M9", 217.384, 261.160], ["M9", 221.384, 256.360], ["M9", 221.384, 258.760], ["M9", 221.384, 261.160], ["M9", 217.384, 306.360], ["M9", 217.384, 308.760], ["M9", 217.384, 311.160], ["M9", 221.384, 306.360], ["M9", 221.384, 308.760], ["M9", 221.384, 311.160], ["M9", 267.384, 6.360], ["M9", 267.384, 8.760], ["M9", 267.384, 11.160], ["M9", 271.384, 6.360], ["M9", 271.384, 8.760], ["M9", 271.384, 11.160], ["M9", 267.384, 56.360], ["M9", 267.384, 58.760], ["M9", 267.384, 61.160], ["M9", 271.384, 56.360], ["M9", 271.384, 58.760], ["M9", 271.384, 61.160], ["M9", 267.384, 106.360], ["M9", 267.384, 108.760], ["M9", 267.384, 111.160], ["M9", 271.384, 106.360], ["M9", 271.384, 108.760], ["M9", 271.384, 111.160], ["M9", 267.384, 156.360], ["M9", 267.384, 158.760], ["M9", 267.384, 161.160], ["M9", 271.384, 156.360], ["M9", 271.384, 158.760], ["M9", 271.384, 161.160], ["M9", 267.384, 206.360], ["M9", 267.384, 208.760], ["M9", 267.384, 211.160], ["M9", 271.384, 206.360], ["M9", 271.384, 208.760], ["M9", 271.384, 211.160], ["M9", 267.384, 256.360], ["M9", 267.384, 258.760], ["M9", 267.384, 261.160], ["M9", 271.384, 256.360], ["M9", 271.384, 258.760], ["M9", 271.384, 261.160], ["M9", 267.384, 306.360], ["M9", 267.384, 308.760], ["M9", 267.384, 311.160], ["M9", 271.384, 306.360], ["M9", 271.384, 308.760], ["M9", 271.384, 311.160], ["M9", 317.384, 6.360], ["M9", 317.384, 8.760], ["M9", 317.384, 11.160], ["M9", 321.384, 6.360], ["M9", 321.384, 8.760], ["M9", 321.384, 11.160], ["M9", 317.384, 56.360], ["M9", 317.384, 58.760], ["M9", 317.384, 61.160], ["M9", 321.384, 56.360], ["M9", 321.384, 58.760], ["M9", 321.384, 61.160], ["M9", 317.384, 106.360], ["M9", 317.384, 108.760], ["M9", 317.384, 111.160], ["M9", 321.384, 106.360], ["M9", 321.384, 108.760], ["M9", 321.384, 111.160], ["M9", 317.384, 156.360], ["M9", 317.384, 158.760], ["M9", 317.384, 161.160], ["M9", 321.384, 156.360], ["M9", 321.384, 158.760], ["M9", 321.384, 161.160], ["M9", 317.384, 206.360], ["M9", 317.384, 208.760], ["M9", 317.384, 211.160], ["M9", 321.384, 206.360], ["M9", 321.384, 208.760], ["M9", 321.384, 211.160], ["M9", 317.384, 256.360], ["M9", 317.384, 258.760], ["M9", 317.384, 261.160], ["M9", 321.384, 256.360], ["M9", 321.384, 258.760], ["M9", 321.384, 261.160], ["M9", 317.384, 306.360], ["M9", 317.384, 308.760], ["M9", 317.384, 311.160], ["M9", 321.384, 306.360], ["M9", 321.384, 308.760], ["M9", 321.384, 311.160], ["M9", 367.384, 6.360], ["M9", 367.384, 8.760], ["M9", 367.384, 11.160], ["M9", 371.384, 6.360], ["M9", 371.384, 8.760], ["M9", 371.384, 11.160], ["M9", 367.384, 56.360], ["M9", 367.384, 58.760], ["M9", 367.384, 61.160], ["M9", 371.384, 56.360], ["M9", 371.384, 58.760], ["M9", 371.384, 61.160], ["M9", 367.384, 106.360], ["M9", 367.384, 108.760], ["M9", 367.384, 111.160], ["M9", 371.384, 106.360], ["M9", 371.384, 108.760], ["M9", 371.384, 111.160], ["M9", 367.384, 156.360], ["M9", 367.384, 158.760], ["M9", 367.384, 161.160], ["M9", 371.384, 156.360], ["M9", 371.384, 158.760], ["M9", 371.384, 161.160], ["M9", 367.384, 206.360], ["M9", 367.384, 208.760], ["M9", 367.384, 211.160], ["M9", 371.384, 206.360], ["M9", 371.384, 208.760], ["M9", 371.384, 211.160], ["M9", 367.384, 256.360], ["M9", 367.384, 258.760], ["M9", 367.384, 261.160], ["M9", 371.384, 256.360], ["M9", 371.384, 258.760], ["M9", 371.384, 261.160], ["M9", 367.384, 306.360], ["M9", 367.384, 308.760], ["M9", 367.384, 311.160], ["M9", 371.384, 306.360], ["M9", 371.384, 308.760], ["M9", 371.384, 311.160], ["M9", 417.384, 6.360], ["M9", 417.384, 8.760], ["M9", 417.384, 11.160], ["M9", 421.384, 6.360], ["M9", 421.384, 8.760], ["M9", 421.384, 11.160], ["M9", 417.384, 56.360], ["M9", 417.384, 58.760], ["M9", 417.384, 61.160], ["M9", 421.384, 56.360], ["M9", 421.384, 58.760], ["M9", 421.384, 61.160], ["M9", 417.384, 106.360], ["M9", 417.384, 108.760], ["M9", 417.384, 111.160], ["M9", 421.384, 106.360], ["M9", 421.384, 108.760], ["M9", 421.384, 111.160], ["M9", 417.384, 156.360], ["M9", 417.384, 158.760], ["M9", 417.384, 161.160], ["M9", 421.384, 156.360], ["M9", 421.384, 158.760], ["M9", 421.384, 161.160], ["M9", 417.384, 206.360], ["M9", 417.384, 208.760], ["M9", 417.384, 211.160], ["M9", 421.384, 206.360], ["M9", 421.384, 208.760], ["M9", 421.384, 211.160], ["M9", 417.384, 256.360], ["M9", 417.384, 258.760], ["M9", 417.384, 261.160], ["M9", 421.384, 256.360], ["M9", 421.384, 258.760], ["M9", 421.384, 261.160], ["M9", 417.384, 306.360], ["M9", 417.384, 308.760], ["M9", 417.384, 311.160], ["M9", 421.384, 306.360], ["M9", 421.384, 308.760], ["M9", 421.384, 311.160]]
sources.VDD_TS = [["M9", 208.584, 156.360], ["M9", 208.584, 158.760], ["M9", 208.584, 161.160], ["M9", 212.584, 156.360], ["M9", 212.584, 158.760], ["M9", 212.584, 161.160]]
