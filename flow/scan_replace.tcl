# Scan flops go in before the power grid, since scan_replace crashes on IHP once the grid exists
scan_replace
