# cvf_top bumps, written by flow/top/pdn.tcl
[power]
sources.VDD = [["M9", 26.768, 33.512], ["M9", 26.768, 73.512], ["M9", 26.768, 113.512], ["M9", 26.768, 153.512], ["M9", 26.768, 193.512], ["M9", 26.768, 233.512], ["M9", 26.768, 273.512], ["M9", 26.768, 313.512], ["M9", 26.768, 353.512], ["M9", 26.768, 393.512], ["M9", 26.768, 433.512], ["M9", 26.768, 473.512], ["M9", 26.768, 513.512], ["M9", 26.768, 553.512], ["M9", 26.768, 593.512], ["M9", 66.768, 33.512], ["M9", 66.768, 73.512], ["M9", 66.768, 113.512], ["M9", 66.768, 153.512], ["M9", 66.768, 193.512], ["M9", 66.768, 233.512], ["M9", 66.768, 273.512], ["M9", 66.768, 313.512], ["M9", 66.768, 353.512], ["M9", 66.768, 393.512], ["M9", 66.768, 433.512], ["M9", 66.768, 473.512], ["M9", 66.768, 513.512], ["M9", 66.768, 553.512], ["M9", 66.768, 593.512], ["M9", 106.768, 33.512], ["M9", 106.768, 73.512], ["M9", 106.768, 113.512], ["M9", 106.768, 153.512], ["M9", 106.768, 193.512], ["M9", 106.768, 233.512], ["M9", 106.768, 273.512], ["M9", 106.768, 313.512], ["M9", 106.768, 353.512], ["M9", 106.768, 393.512], ["M9", 106.768, 433.512], ["M9", 106.768, 473.512], ["M9", 106.768, 513.512], ["M9", 106.768, 553.512], ["M9", 106.768, 593.512], ["M9", 146.768, 33.512], ["M9", 146.768, 73.512], ["M9", 146.768, 113.512], ["M9", 146.768, 153.512], ["M9", 146.768, 193.512], ["M9", 146.768, 233.512], ["M9", 146.768, 273.512], ["M9", 146.768, 313.512], ["M9", 146.768, 353.512], ["M9", 146.768, 393.512], ["M9", 146.768, 433.512], ["M9", 146.768, 473.512], ["M9", 146.768, 513.512], ["M9", 146.768, 553.512], ["M9", 146.768, 593.512], ["M9", 186.768, 33.512], ["M9", 186.768, 73.512], ["M9", 186.768, 113.512], ["M9", 186.768, 153.512], ["M9", 186.768, 193.512], ["M9", 186.768, 233.512], ["M9", 186.768, 273.512], ["M9", 186.768, 313.512], ["M9", 186.768, 353.512], ["M9", 186.768, 393.512], ["M9", 186.768, 433.512], ["M9", 186.768, 473.512], ["M9", 186.768, 513.512], ["M9", 186.768, 553.512], ["M9", 186.768, 593.512], ["M9", 226.768, 33.512], ["M9", 226.768, 73.512], ["M9", 226.768, 113.512], ["M9", 226.768, 153.512], ["M9", 226.768, 193.512], ["M9", 226.768, 233.512], ["M9", 226.768, 273.512], ["M9", 226.768, 313.512], ["M9", 226.768, 353.512], ["M9", 226.768, 393.512], ["M9", 226.768, 433.512], ["M9", 226.768, 473.512], ["M9", 226.768, 513.512], ["M9", 226.768, 553.512], ["M9", 226.768, 593.512], ["M9", 266.768, 33.512], ["M9", 266.768, 73.512], ["M9", 266.768, 113.512], ["M9", 266.768, 153.512], ["M9", 266.768, 193.512], ["M9", 266.768, 233.512], ["M9", 266.768, 273.512], ["M9", 266.768, 313.512], ["M9", 266.768, 353.512], ["M9", 266.768, 393.512], ["M9", 266.768, 433.512], ["M9", 266.768, 473.512], ["M9", 266.768, 513.512], ["M9", 266.768, 553.512], ["M9", 266.768, 593.512], ["M9", 306.768, 33.512], ["M9", 306.768, 73.512], ["M9", 306.768, 113.512], ["M9", 306.768, 153.512], ["M9", 306.768, 193.512], ["M9", 306.768, 233.512], ["M9", 306.768, 273.512], ["M9", 306.768, 313.512], ["M9", 306.768, 353.512], ["M9", 306.768, 393.512], ["M9", 306.768, 433.512], ["M9", 306.768, 473.512], ["M9", 306.768, 513.512], ["M9", 306.768, 553.512], ["M9", 306.768, 593.512]]
sources.VSS = [["M9", 46.768, 33.512], ["M9", 46.768, 73.512], ["M9", 46.768, 113.512], ["M9", 46.768, 153.512], ["M9", 46.768, 193.512], ["M9", 46.768, 233.512], ["M9", 46.768, 273.512], ["M9", 46.768, 313.512], ["M9", 46.768, 353.512], ["M9", 46.768, 393.512], ["M9", 46.768, 433.512], ["M9", 46.768, 473.512], ["M9", 46.768, 513.512], ["M9", 46.768, 553.512], ["M9", 46.768, 593.512], ["M9", 86.768, 33.512], ["M9", 86.768, 73.512], ["M9", 86.768, 113.512], ["M9", 86.768, 153.512], ["M9", 86.768, 193.512], ["M9", 86.768, 233.512], ["M9", 86.768, 273.512], ["M9", 86.768, 313.512], ["M9", 86.768, 353.512], ["M9", 86.768, 393.512], ["M9", 86.768, 433.512], ["M9", 86.768, 473.512], ["M9", 86.768, 513.512], ["M9", 86.768, 553.512], ["M9", 86.768, 593.512], ["M9", 126.768, 33.512], ["M9", 126.768, 73.512], ["M9", 126.768, 113.512], ["M9", 126.768, 153.512], ["M9", 126.768, 193.512], ["M9", 126.768, 233.512], ["M9", 126.768, 273.512], ["M9", 126.768, 313.512], ["M9", 126.768, 353.512], ["M9", 126.768, 393.512], ["M9", 126.768, 433.512], ["M9", 126.768, 473.512], ["M9", 126.768, 513.512], ["M9", 126.768, 553.512], ["M9", 126.768, 593.512], ["M9", 166.768, 33.512], ["M9", 166.768, 73.512], ["M9", 166.768, 113.512], ["M9", 166.768, 153.512], ["M9", 166.768, 193.512], ["M9", 166.768, 233.512], ["M9", 166.768, 273.512], ["M9", 166.768, 313.512], ["M9", 166.768, 353.512], ["M9", 166.768, 393.512], ["M9", 166.768, 433.512], ["M9", 166.768, 473.512], ["M9", 166.768, 513.512], ["M9", 166.768, 553.512], ["M9", 166.768, 593.512], ["M9", 206.768, 33.512], ["M9", 206.768, 73.512], ["M9", 206.768, 113.512], ["M9", 206.768, 153.512], ["M9", 206.768, 193.512], ["M9", 206.768, 233.512], ["M9", 206.768, 273.512], ["M9", 206.768, 313.512], ["M9", 206.768, 353.512], ["M9", 206.768, 393.512], ["M9", 206.768, 433.512], ["M9", 206.768, 473.512], ["M9", 206.768, 513.512], ["M9", 206.768, 553.512], ["M9", 206.768, 593.512], ["M9", 246.768, 33.512], ["M9", 246.768, 73.512], ["M9", 246.768, 113.512], ["M9", 246.768, 153.512], ["M9", 246.768, 193.512], ["M9", 246.768, 233.512], ["M9", 246.768, 273.512], ["M9", 246.768, 313.512], ["M9", 246.768, 353.512], ["M9", 246.768, 393.512], ["M9", 246.768, 433.512], ["M9", 246.768, 473.512], ["M9", 246.768, 513.512], ["M9", 246.768, 553.512], ["M9", 246.768, 593.512], ["M9", 286.768, 33.512], ["M9", 286.768, 73.512], ["M9", 286.768, 113.512], ["M9", 286.768, 153.512], ["M9", 286.768, 193.512], ["M9", 286.768, 233.512], ["M9", 286.768, 273.512], ["M9", 286.768, 313.512], ["M9", 286.768, 353.512], ["M9", 286.768, 393.512], ["M9", 286.768, 433.512], ["M9", 286.768, 473.512], ["M9", 286.768, 513.512], ["M9", 286.768, 553.512], ["M9", 286.768, 593.512]]
