# breaks: the top's first VDD feed point, moved to x = 0.5 um, where no M9 strap of VDD lies
# must fail: the bump feed check (make check-bumps-bad), on that point
# expect: FAIL VDD point \(0\.5, [0-9.]+\) on M9 lies on no stripe of its net
0,/\["M9", \([0-9.]*\),/s//["M9", 0.5,/
