set ::floorplan(width) 164.808
set ::floorplan(height) 165.240
set ::floorplan(notch) {82.404 82.620 164.808 165.240}
set ::floorplan(core) {1.080 1.080 163.728 164.160}
set ::floorplan(utilization) 0.52
