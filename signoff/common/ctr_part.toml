[files]
synth = "build/ctr_part/synth/ctr_part.v"
def = "build/ctr_part/final.def"
gds = "build/ctr_part/views/ctr_part.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The top's linear macros, which the partition's bench simulates around it.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and again along the clock tree's leaves once it is built"

# The partition keeps 40% of the period inside its edge and leaves 60% to the top.
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The top's M7 straps (0.544 um at a 10.8 um pitch, VSS centred 1.0 um and
# VDD 1.768 um from the west edge of the upright copy, u_part0) cross every
# M6 supply pin of the partition (VSS centred 1.58 um and VDD 1.964 um from the
# south edge, at a 5.4 um pitch), and each crossing is a via array in the top.
# Every crossing is a source, one line for each M6 pin. The westmost VSS strap
# lies off the pins and is left out.
[power]
sources.VDD = [
  ["M6", 1.768, 1.964], ["M6", 12.568, 1.964], ["M6", 23.368, 1.964], ["M6", 34.168, 1.964], ["M6", 44.968, 1.964], ["M6", 55.768, 1.964], ["M6", 66.568, 1.964], ["M6", 77.368, 1.964], ["M6", 88.168, 1.964], ["M6", 98.968, 1.964], ["M6", 109.768, 1.964], ["M6", 120.568, 1.964],
  ["M6", 1.768, 7.364], ["M6", 12.568, 7.364], ["M6", 23.368, 7.364], ["M6", 34.168, 7.364], ["M6", 44.968, 7.364], ["M6", 55.768, 7.364], ["M6", 66.568, 7.364], ["M6", 77.368, 7.364], ["M6", 88.168, 7.364], ["M6", 98.968, 7.364], ["M6", 109.768, 7.364], ["M6", 120.568, 7.364],
  ["M6", 1.768, 12.764], ["M6", 12.568, 12.764], ["M6", 23.368, 12.764], ["M6", 34.168, 12.764], ["M6", 44.968, 12.764], ["M6", 55.768, 12.764], ["M6", 66.568, 12.764], ["M6", 77.368, 12.764], ["M6", 88.168, 12.764], ["M6", 98.968, 12.764], ["M6", 109.768, 12.764], ["M6", 120.568, 12.764],
  ["M6", 1.768, 18.164], ["M6", 12.568, 18.164], ["M6", 23.368, 18.164], ["M6", 34.168, 18.164], ["M6", 44.968, 18.164], ["M6", 55.768, 18.164], ["M6", 66.568, 18.164], ["M6", 77.368, 18.164], ["M6", 88.168, 18.164], ["M6", 98.968, 18.164], ["M6", 109.768, 18.164], ["M6", 120.568, 18.164],
  ["M6", 1.768, 23.564], ["M6", 12.568, 23.564], ["M6", 23.368, 23.564], ["M6", 34.168, 23.564], ["M6", 44.968, 23.564], ["M6", 55.768, 23.564], ["M6", 66.568, 23.564], ["M6", 77.368, 23.564], ["M6", 88.168, 23.564], ["M6", 98.968, 23.564], ["M6", 109.768, 23.564], ["M6", 120.568, 23.564],
  ["M6", 1.768, 28.964], ["M6", 12.568, 28.964], ["M6", 23.368, 28.964], ["M6", 34.168, 28.964], ["M6", 44.968, 28.964], ["M6", 55.768, 28.964], ["M6", 66.568, 28.964], ["M6", 77.368, 28.964], ["M6", 88.168, 28.964], ["M6", 98.968, 28.964], ["M6", 109.768, 28.964], ["M6", 120.568, 28.964],
  ["M6", 1.768, 34.364], ["M6", 12.568, 34.364], ["M6", 23.368, 34.364], ["M6", 34.168, 34.364], ["M6", 44.968, 34.364], ["M6", 55.768, 34.364], ["M6", 66.568, 34.364], ["M6", 77.368, 34.364], ["M6", 88.168, 34.364], ["M6", 98.968, 34.364], ["M6", 109.768, 34.364], ["M6", 120.568, 34.364],
  ["M6", 1.768, 39.764], ["M6", 12.568, 39.764], ["M6", 23.368, 39.764], ["M6", 34.168, 39.764], ["M6", 44.968, 39.764], ["M6", 55.768, 39.764], ["M6", 66.568, 39.764], ["M6", 77.368, 39.764], ["M6", 88.168, 39.764], ["M6", 98.968, 39.764], ["M6", 109.768, 39.764], ["M6", 120.568, 39.764],
  ["M6", 1.768, 45.164], ["M6", 12.568, 45.164], ["M6", 23.368, 45.164], ["M6", 34.168, 45.164], ["M6", 44.968, 45.164], ["M6", 55.768, 45.164], ["M6", 66.568, 45.164], ["M6", 77.368, 45.164], ["M6", 88.168, 45.164], ["M6", 98.968, 45.164], ["M6", 109.768, 45.164], ["M6", 120.568, 45.164],
  ["M6", 1.768, 50.564], ["M6", 12.568, 50.564], ["M6", 23.368, 50.564], ["M6", 34.168, 50.564], ["M6", 44.968, 50.564], ["M6", 55.768, 50.564], ["M6", 66.568, 50.564], ["M6", 77.368, 50.564], ["M6", 88.168, 50.564], ["M6", 98.968, 50.564], ["M6", 109.768, 50.564], ["M6", 120.568, 50.564],
  ["M6", 1.768, 55.964], ["M6", 12.568, 55.964], ["M6", 23.368, 55.964], ["M6", 34.168, 55.964], ["M6", 44.968, 55.964], ["M6", 55.768, 55.964], ["M6", 66.568, 55.964], ["M6", 77.368, 55.964], ["M6", 88.168, 55.964], ["M6", 98.968, 55.964], ["M6", 109.768, 55.964], ["M6", 120.568, 55.964],
  ["M6", 1.768, 61.364], ["M6", 12.568, 61.364], ["M6", 23.368, 61.364], ["M6", 34.168, 61.364], ["M6", 44.968, 61.364], ["M6", 55.768, 61.364], ["M6", 66.568, 61.364], ["M6", 77.368, 61.364], ["M6", 88.168, 61.364], ["M6", 98.968, 61.364], ["M6", 109.768, 61.364], ["M6", 120.568, 61.364],
  ["M6", 1.768, 66.764], ["M6", 12.568, 66.764], ["M6", 23.368, 66.764], ["M6", 34.168, 66.764], ["M6", 44.968, 66.764], ["M6", 55.768, 66.764], ["M6", 66.568, 66.764], ["M6", 77.368, 66.764], ["M6", 88.168, 66.764], ["M6", 98.968, 66.764], ["M6", 109.768, 66.764], ["M6", 120.568, 66.764],
  ["M6", 1.768, 72.164], ["M6", 12.568, 72.164], ["M6", 23.368, 72.164], ["M6", 34.168, 72.164], ["M6", 44.968, 72.164], ["M6", 55.768, 72.164], ["M6", 66.568, 72.164], ["M6", 77.368, 72.164], ["M6", 88.168, 72.164], ["M6", 98.968, 72.164], ["M6", 109.768, 72.164], ["M6", 120.568, 72.164],
  ["M6", 1.768, 77.564], ["M6", 12.568, 77.564], ["M6", 23.368, 77.564], ["M6", 34.168, 77.564], ["M6", 44.968, 77.564], ["M6", 55.768, 77.564], ["M6", 66.568, 77.564], ["M6", 77.368, 77.564], ["M6", 88.168, 77.564], ["M6", 98.968, 77.564], ["M6", 109.768, 77.564], ["M6", 120.568, 77.564],
  ["M6", 1.768, 82.964], ["M6", 12.568, 82.964], ["M6", 23.368, 82.964], ["M6", 34.168, 82.964], ["M6", 44.968, 82.964], ["M6", 55.768, 82.964], ["M6", 66.568, 82.964], ["M6", 77.368, 82.964], ["M6", 88.168, 82.964], ["M6", 98.968, 82.964], ["M6", 109.768, 82.964], ["M6", 120.568, 82.964],
  ["M6", 1.768, 88.364], ["M6", 12.568, 88.364], ["M6", 23.368, 88.364], ["M6", 34.168, 88.364], ["M6", 44.968, 88.364], ["M6", 55.768, 88.364], ["M6", 66.568, 88.364], ["M6", 77.368, 88.364], ["M6", 88.168, 88.364], ["M6", 98.968, 88.364], ["M6", 109.768, 88.364], ["M6", 120.568, 88.364],
  ["M6", 1.768, 93.764], ["M6", 12.568, 93.764], ["M6", 23.368, 93.764], ["M6", 34.168, 93.764], ["M6", 44.968, 93.764], ["M6", 55.768, 93.764], ["M6", 66.568, 93.764], ["M6", 77.368, 93.764], ["M6", 88.168, 93.764], ["M6", 98.968, 93.764], ["M6", 109.768, 93.764], ["M6", 120.568, 93.764],
  ["M6", 1.768, 99.164], ["M6", 12.568, 99.164], ["M6", 23.368, 99.164], ["M6", 34.168, 99.164], ["M6", 44.968, 99.164], ["M6", 55.768, 99.164], ["M6", 66.568, 99.164], ["M6", 77.368, 99.164], ["M6", 88.168, 99.164], ["M6", 98.968, 99.164], ["M6", 109.768, 99.164], ["M6", 120.568, 99.164],
  ["M6", 1.768, 104.564], ["M6", 12.568, 104.564], ["M6", 23.368, 104.564], ["M6", 34.168, 104.564], ["M6", 44.968, 104.564], ["M6", 55.768, 104.564], ["M6", 66.568, 104.564], ["M6", 77.368, 104.564], ["M6", 88.168, 104.564], ["M6", 98.968, 104.564], ["M6", 109.768, 104.564], ["M6", 120.568, 104.564],
  ["M6", 1.768, 109.964], ["M6", 12.568, 109.964], ["M6", 23.368, 109.964], ["M6", 34.168, 109.964], ["M6", 44.968, 109.964], ["M6", 55.768, 109.964], ["M6", 66.568, 109.964], ["M6", 77.368, 109.964], ["M6", 88.168, 109.964], ["M6", 98.968, 109.964], ["M6", 109.768, 109.964], ["M6", 120.568, 109.964],
  ["M6", 1.768, 115.364], ["M6", 12.568, 115.364], ["M6", 23.368, 115.364], ["M6", 34.168, 115.364], ["M6", 44.968, 115.364], ["M6", 55.768, 115.364], ["M6", 66.568, 115.364], ["M6", 77.368, 115.364], ["M6", 88.168, 115.364], ["M6", 98.968, 115.364], ["M6", 109.768, 115.364], ["M6", 120.568, 115.364],
  ["M6", 1.768, 120.764], ["M6", 12.568, 120.764], ["M6", 23.368, 120.764], ["M6", 34.168, 120.764], ["M6", 44.968, 120.764], ["M6", 55.768, 120.764], ["M6", 66.568, 120.764], ["M6", 77.368, 120.764], ["M6", 88.168, 120.764], ["M6", 98.968, 120.764], ["M6", 109.768, 120.764], ["M6", 120.568, 120.764],
  ["M6", 1.768, 126.164], ["M6", 12.568, 126.164], ["M6", 23.368, 126.164], ["M6", 34.168, 126.164], ["M6", 44.968, 126.164], ["M6", 55.768, 126.164], ["M6", 66.568, 126.164], ["M6", 77.368, 126.164], ["M6", 88.168, 126.164], ["M6", 98.968, 126.164], ["M6", 109.768, 126.164], ["M6", 120.568, 126.164],
  ["M6", 1.768, 131.564], ["M6", 12.568, 131.564], ["M6", 23.368, 131.564], ["M6", 34.168, 131.564], ["M6", 44.968, 131.564], ["M6", 55.768, 131.564], ["M6", 66.568, 131.564], ["M6", 77.368, 131.564], ["M6", 88.168, 131.564], ["M6", 98.968, 131.564], ["M6", 109.768, 131.564], ["M6", 120.568, 131.564],
  ["M6", 1.768, 136.964], ["M6", 12.568, 136.964], ["M6", 23.368, 136.964], ["M6", 34.168, 136.964], ["M6", 44.968, 136.964], ["M6", 55.768, 136.964], ["M6", 66.568, 136.964], ["M6", 77.368, 136.964], ["M6", 88.168, 136.964], ["M6", 98.968, 136.964], ["M6", 109.768, 136.964], ["M6", 120.568, 136.964],
  ["M6", 1.768, 142.364], ["M6", 12.568, 142.364], ["M6", 23.368, 142.364], ["M6", 34.168, 142.364], ["M6", 44.968, 142.364], ["M6", 55.768, 142.364], ["M6", 66.568, 142.364], ["M6", 77.368, 142.364], ["M6", 88.168, 142.364], ["M6", 98.968, 142.364], ["M6", 109.768, 142.364], ["M6", 120.568, 142.364],
  ["M6", 1.768, 147.764], ["M6", 12.568, 147.764], ["M6", 23.368, 147.764], ["M6", 34.168, 147.764], ["M6", 44.968, 147.764], ["M6", 55.768, 147.764], ["M6", 66.568, 147.764], ["M6", 77.368, 147.764], ["M6", 88.168, 147.764], ["M6", 98.968, 147.764], ["M6", 109.768, 147.764], ["M6", 120.568, 147.764],
  ["M6", 1.768, 153.164], ["M6", 12.568, 153.164], ["M6", 23.368, 153.164], ["M6", 34.168, 153.164], ["M6", 44.968, 153.164], ["M6", 55.768, 153.164], ["M6", 66.568, 153.164], ["M6", 77.368, 153.164], ["M6", 88.168, 153.164], ["M6", 98.968, 153.164], ["M6", 109.768, 153.164], ["M6", 120.568, 153.164],
  ["M6", 1.768, 158.564], ["M6", 12.568, 158.564], ["M6", 23.368, 158.564], ["M6", 34.168, 158.564], ["M6", 44.968, 158.564], ["M6", 55.768, 158.564], ["M6", 66.568, 158.564], ["M6", 77.368, 158.564], ["M6", 88.168, 158.564], ["M6", 98.968, 158.564], ["M6", 109.768, 158.564], ["M6", 120.568, 158.564],
  ["M6", 1.768, 163.964], ["M6", 12.568, 163.964], ["M6", 23.368, 163.964], ["M6", 34.168, 163.964], ["M6", 44.968, 163.964], ["M6", 55.768, 163.964], ["M6", 66.568, 163.964], ["M6", 77.368, 163.964], ["M6", 88.168, 163.964], ["M6", 98.968, 163.964], ["M6", 109.768, 163.964], ["M6", 120.568, 163.964],
  ["M6", 1.768, 169.364], ["M6", 12.568, 169.364], ["M6", 23.368, 169.364], ["M6", 34.168, 169.364], ["M6", 44.968, 169.364], ["M6", 55.768, 169.364], ["M6", 66.568, 169.364], ["M6", 77.368, 169.364], ["M6", 88.168, 169.364], ["M6", 98.968, 169.364], ["M6", 109.768, 169.364], ["M6", 120.568, 169.364],
  ["M6", 1.768, 174.764], ["M6", 12.568, 174.764], ["M6", 23.368, 174.764], ["M6", 34.168, 174.764], ["M6", 44.968, 174.764], ["M6", 55.768, 174.764], ["M6", 66.568, 174.764], ["M6", 77.368, 174.764], ["M6", 88.168, 174.764], ["M6", 98.968, 174.764], ["M6", 109.768, 174.764], ["M6", 120.568, 174.764],
  ["M6", 1.768, 180.164], ["M6", 12.568, 180.164], ["M6", 23.368, 180.164], ["M6", 34.168, 180.164], ["M6", 44.968, 180.164], ["M6", 55.768, 180.164], ["M6", 66.568, 180.164], ["M6", 77.368, 180.164], ["M6", 88.168, 180.164], ["M6", 98.968, 180.164], ["M6", 109.768, 180.164], ["M6", 120.568, 180.164],
  ["M6", 1.768, 185.564], ["M6", 12.568, 185.564], ["M6", 23.368, 185.564], ["M6", 34.168, 185.564], ["M6", 44.968, 185.564], ["M6", 55.768, 185.564], ["M6", 66.568, 185.564], ["M6", 77.368, 185.564], ["M6", 88.168, 185.564], ["M6", 98.968, 185.564], ["M6", 109.768, 185.564], ["M6", 120.568, 185.564],
  ["M6", 1.768, 190.964], ["M6", 12.568, 190.964], ["M6", 23.368, 190.964], ["M6", 34.168, 190.964], ["M6", 44.968, 190.964], ["M6", 55.768, 190.964], ["M6", 66.568, 190.964], ["M6", 77.368, 190.964], ["M6", 88.168, 190.964], ["M6", 98.968, 190.964], ["M6", 109.768, 190.964], ["M6", 120.568, 190.964],
  ["M6", 1.768, 196.364], ["M6", 12.568, 196.364], ["M6", 23.368, 196.364], ["M6", 34.168, 196.364], ["M6", 44.968, 196.364], ["M6", 55.768, 196.364], ["M6", 66.568, 196.364], ["M6", 77.368, 196.364], ["M6", 88.168, 196.364], ["M6", 98.968, 196.364], ["M6", 109.768, 196.364], ["M6", 120.568, 196.364],
  ["M6", 1.768, 201.764], ["M6", 12.568, 201.764], ["M6", 23.368, 201.764], ["M6", 34.168, 201.764], ["M6", 44.968, 201.764], ["M6", 55.768, 201.764], ["M6", 66.568, 201.764], ["M6", 77.368, 201.764], ["M6", 88.168, 201.764], ["M6", 98.968, 201.764], ["M6", 109.768, 201.764], ["M6", 120.568, 201.764],
  ["M6", 1.768, 207.164], ["M6", 12.568, 207.164], ["M6", 23.368, 207.164], ["M6", 34.168, 207.164], ["M6", 44.968, 207.164], ["M6", 55.768, 207.164], ["M6", 66.568, 207.164], ["M6", 77.368, 207.164], ["M6", 88.168, 207.164], ["M6", 98.968, 207.164], ["M6", 109.768, 207.164], ["M6", 120.568, 207.164],
]
sources.VSS = [
  ["M6", 11.8, 1.58], ["M6", 22.6, 1.58], ["M6", 33.4, 1.58], ["M6", 44.2, 1.58], ["M6", 55, 1.58], ["M6", 65.8, 1.58], ["M6", 76.6, 1.58], ["M6", 87.4, 1.58], ["M6", 98.2, 1.58], ["M6", 109, 1.58], ["M6", 119.8, 1.58],
  ["M6", 11.8, 6.98], ["M6", 22.6, 6.98], ["M6", 33.4, 6.98], ["M6", 44.2, 6.98], ["M6", 55, 6.98], ["M6", 65.8, 6.98], ["M6", 76.6, 6.98], ["M6", 87.4, 6.98], ["M6", 98.2, 6.98], ["M6", 109, 6.98], ["M6", 119.8, 6.98],
  ["M6", 11.8, 12.38], ["M6", 22.6, 12.38], ["M6", 33.4, 12.38], ["M6", 44.2, 12.38], ["M6", 55, 12.38], ["M6", 65.8, 12.38], ["M6", 76.6, 12.38], ["M6", 87.4, 12.38], ["M6", 98.2, 12.38], ["M6", 109, 12.38], ["M6", 119.8, 12.38],
  ["M6", 11.8, 17.78], ["M6", 22.6, 17.78], ["M6", 33.4, 17.78], ["M6", 44.2, 17.78], ["M6", 55, 17.78], ["M6", 65.8, 17.78], ["M6", 76.6, 17.78], ["M6", 87.4, 17.78], ["M6", 98.2, 17.78], ["M6", 109, 17.78], ["M6", 119.8, 17.78],
  ["M6", 11.8, 23.18], ["M6", 22.6, 23.18], ["M6", 33.4, 23.18], ["M6", 44.2, 23.18], ["M6", 55, 23.18], ["M6", 65.8, 23.18], ["M6", 76.6, 23.18], ["M6", 87.4, 23.18], ["M6", 98.2, 23.18], ["M6", 109, 23.18], ["M6", 119.8, 23.18],
  ["M6", 11.8, 28.58], ["M6", 22.6, 28.58], ["M6", 33.4, 28.58], ["M6", 44.2, 28.58], ["M6", 55, 28.58], ["M6", 65.8, 28.58], ["M6", 76.6, 28.58], ["M6", 87.4, 28.58], ["M6", 98.2, 28.58], ["M6", 109, 28.58], ["M6", 119.8, 28.58],
  ["M6", 11.8, 33.98], ["M6", 22.6, 33.98], ["M6", 33.4, 33.98], ["M6", 44.2, 33.98], ["M6", 55, 33.98], ["M6", 65.8, 33.98], ["M6", 76.6, 33.98], ["M6", 87.4, 33.98], ["M6", 98.2, 33.98], ["M6", 109, 33.98], ["M6", 119.8, 33.98],
  ["M6", 11.8, 39.38], ["M6", 22.6, 39.38], ["M6", 33.4, 39.38], ["M6", 44.2, 39.38], ["M6", 55, 39.38], ["M6", 65.8, 39.38], ["M6", 76.6, 39.38], ["M6", 87.4, 39.38], ["M6", 98.2, 39.38], ["M6", 109, 39.38], ["M6", 119.8, 39.38],
  ["M6", 11.8, 44.78], ["M6", 22.6, 44.78], ["M6", 33.4, 44.78], ["M6", 44.2, 44.78], ["M6", 55, 44.78], ["M6", 65.8, 44.78], ["M6", 76.6, 44.78], ["M6", 87.4, 44.78], ["M6", 98.2, 44.78], ["M6", 109, 44.78], ["M6", 119.8, 44.78],
  ["M6", 11.8, 50.18], ["M6", 22.6, 50.18], ["M6", 33.4, 50.18], ["M6", 44.2, 50.18], ["M6", 55, 50.18], ["M6", 65.8, 50.18], ["M6", 76.6, 50.18], ["M6", 87.4, 50.18], ["M6", 98.2, 50.18], ["M6", 109, 50.18], ["M6", 119.8, 50.18],
  ["M6", 11.8, 55.58], ["M6", 22.6, 55.58], ["M6", 33.4, 55.58], ["M6", 44.2, 55.58], ["M6", 55, 55.58], ["M6", 65.8, 55.58], ["M6", 76.6, 55.58], ["M6", 87.4, 55.58], ["M6", 98.2, 55.58], ["M6", 109, 55.58], ["M6", 119.8, 55.58],
  ["M6", 11.8, 60.98], ["M6", 22.6, 60.98], ["M6", 33.4, 60.98], ["M6", 44.2, 60.98], ["M6", 55, 60.98], ["M6", 65.8, 60.98], ["M6", 76.6, 60.98], ["M6", 87.4, 60.98], ["M6", 98.2, 60.98], ["M6", 109, 60.98], ["M6", 119.8, 60.98],
  ["M6", 11.8, 66.38], ["M6", 22.6, 66.38], ["M6", 33.4, 66.38], ["M6", 44.2, 66.38], ["M6", 55, 66.38], ["M6", 65.8, 66.38], ["M6", 76.6, 66.38], ["M6", 87.4, 66.38], ["M6", 98.2, 66.38], ["M6", 109, 66.38], ["M6", 119.8, 66.38],
  ["M6", 11.8, 71.78], ["M6", 22.6, 71.78], ["M6", 33.4, 71.78], ["M6", 44.2, 71.78], ["M6", 55, 71.78], ["M6", 65.8, 71.78], ["M6", 76.6, 71.78], ["M6", 87.4, 71.78], ["M6", 98.2, 71.78], ["M6", 109, 71.78], ["M6", 119.8, 71.78],
  ["M6", 11.8, 77.18], ["M6", 22.6, 77.18], ["M6", 33.4, 77.18], ["M6", 44.2, 77.18], ["M6", 55, 77.18], ["M6", 65.8, 77.18], ["M6", 76.6, 77.18], ["M6", 87.4, 77.18], ["M6", 98.2, 77.18], ["M6", 109, 77.18], ["M6", 119.8, 77.18],
  ["M6", 11.8, 82.58], ["M6", 22.6, 82.58], ["M6", 33.4, 82.58], ["M6", 44.2, 82.58], ["M6", 55, 82.58], ["M6", 65.8, 82.58], ["M6", 76.6, 82.58], ["M6", 87.4, 82.58], ["M6", 98.2, 82.58], ["M6", 109, 82.58], ["M6", 119.8, 82.58],
  ["M6", 11.8, 87.98], ["M6", 22.6, 87.98], ["M6", 33.4, 87.98], ["M6", 44.2, 87.98], ["M6", 55, 87.98], ["M6", 65.8, 87.98], ["M6", 76.6, 87.98], ["M6", 87.4, 87.98], ["M6", 98.2, 87.98], ["M6", 109, 87.98], ["M6", 119.8, 87.98],
  ["M6", 11.8, 93.38], ["M6", 22.6, 93.38], ["M6", 33.4, 93.38], ["M6", 44.2, 93.38], ["M6", 55, 93.38], ["M6", 65.8, 93.38], ["M6", 76.6, 93.38], ["M6", 87.4, 93.38], ["M6", 98.2, 93.38], ["M6", 109, 93.38], ["M6", 119.8, 93.38],
  ["M6", 11.8, 98.78], ["M6", 22.6, 98.78], ["M6", 33.4, 98.78], ["M6", 44.2, 98.78], ["M6", 55, 98.78], ["M6", 65.8, 98.78], ["M6", 76.6, 98.78], ["M6", 87.4, 98.78], ["M6", 98.2, 98.78], ["M6", 109, 98.78], ["M6", 119.8, 98.78],
  ["M6", 11.8, 104.18], ["M6", 22.6, 104.18], ["M6", 33.4, 104.18], ["M6", 44.2, 104.18], ["M6", 55, 104.18], ["M6", 65.8, 104.18], ["M6", 76.6, 104.18], ["M6", 87.4, 104.18], ["M6", 98.2, 104.18], ["M6", 109, 104.18], ["M6", 119.8, 104.18],
  ["M6", 11.8, 109.58], ["M6", 22.6, 109.58], ["M6", 33.4, 109.58], ["M6", 44.2, 109.58], ["M6", 55, 109.58], ["M6", 65.8, 109.58], ["M6", 76.6, 109.58], ["M6", 87.4, 109.58], ["M6", 98.2, 109.58], ["M6", 109, 109.58], ["M6", 119.8, 109.58],
  ["M6", 11.8, 114.98], ["M6", 22.6, 114.98], ["M6", 33.4, 114.98], ["M6", 44.2, 114.98], ["M6", 55, 114.98], ["M6", 65.8, 114.98], ["M6", 76.6, 114.98], ["M6", 87.4, 114.98], ["M6", 98.2, 114.98], ["M6", 109, 114.98], ["M6", 119.8, 114.98],
  ["M6", 11.8, 120.38], ["M6", 22.6, 120.38], ["M6", 33.4, 120.38], ["M6", 44.2, 120.38], ["M6", 55, 120.38], ["M6", 65.8, 120.38], ["M6", 76.6, 120.38], ["M6", 87.4, 120.38], ["M6", 98.2, 120.38], ["M6", 109, 120.38], ["M6", 119.8, 120.38],
  ["M6", 11.8, 125.78], ["M6", 22.6, 125.78], ["M6", 33.4, 125.78], ["M6", 44.2, 125.78], ["M6", 55, 125.78], ["M6", 65.8, 125.78], ["M6", 76.6, 125.78], ["M6", 87.4, 125.78], ["M6", 98.2, 125.78], ["M6", 109, 125.78], ["M6", 119.8, 125.78],
  ["M6", 11.8, 131.18], ["M6", 22.6, 131.18], ["M6", 33.4, 131.18], ["M6", 44.2, 131.18], ["M6", 55, 131.18], ["M6", 65.8, 131.18], ["M6", 76.6, 131.18], ["M6", 87.4, 131.18], ["M6", 98.2, 131.18], ["M6", 109, 131.18], ["M6", 119.8, 131.18],
  ["M6", 11.8, 136.58], ["M6", 22.6, 136.58], ["M6", 33.4, 136.58], ["M6", 44.2, 136.58], ["M6", 55, 136.58], ["M6", 65.8, 136.58], ["M6", 76.6, 136.58], ["M6", 87.4, 136.58], ["M6", 98.2, 136.58], ["M6", 109, 136.58], ["M6", 119.8, 136.58],
  ["M6", 11.8, 141.98], ["M6", 22.6, 141.98], ["M6", 33.4, 141.98], ["M6", 44.2, 141.98], ["M6", 55, 141.98], ["M6", 65.8, 141.98], ["M6", 76.6, 141.98], ["M6", 87.4, 141.98], ["M6", 98.2, 141.98], ["M6", 109, 141.98], ["M6", 119.8, 141.98],
  ["M6", 11.8, 147.38], ["M6", 22.6, 147.38], ["M6", 33.4, 147.38], ["M6", 44.2, 147.38], ["M6", 55, 147.38], ["M6", 65.8, 147.38], ["M6", 76.6, 147.38], ["M6", 87.4, 147.38], ["M6", 98.2, 147.38], ["M6", 109, 147.38], ["M6", 119.8, 147.38],
  ["M6", 11.8, 152.78], ["M6", 22.6, 152.78], ["M6", 33.4, 152.78], ["M6", 44.2, 152.78], ["M6", 55, 152.78], ["M6", 65.8, 152.78], ["M6", 76.6, 152.78], ["M6", 87.4, 152.78], ["M6", 98.2, 152.78], ["M6", 109, 152.78], ["M6", 119.8, 152.78],
  ["M6", 11.8, 158.18], ["M6", 22.6, 158.18], ["M6", 33.4, 158.18], ["M6", 44.2, 158.18], ["M6", 55, 158.18], ["M6", 65.8, 158.18], ["M6", 76.6, 158.18], ["M6", 87.4, 158.18], ["M6", 98.2, 158.18], ["M6", 109, 158.18], ["M6", 119.8, 158.18],
  ["M6", 11.8, 163.58], ["M6", 22.6, 163.58], ["M6", 33.4, 163.58], ["M6", 44.2, 163.58], ["M6", 55, 163.58], ["M6", 65.8, 163.58], ["M6", 76.6, 163.58], ["M6", 87.4, 163.58], ["M6", 98.2, 163.58], ["M6", 109, 163.58], ["M6", 119.8, 163.58],
  ["M6", 11.8, 168.98], ["M6", 22.6, 168.98], ["M6", 33.4, 168.98], ["M6", 44.2, 168.98], ["M6", 55, 168.98], ["M6", 65.8, 168.98], ["M6", 76.6, 168.98], ["M6", 87.4, 168.98], ["M6", 98.2, 168.98], ["M6", 109, 168.98], ["M6", 119.8, 168.98],
  ["M6", 11.8, 174.38], ["M6", 22.6, 174.38], ["M6", 33.4, 174.38], ["M6", 44.2, 174.38], ["M6", 55, 174.38], ["M6", 65.8, 174.38], ["M6", 76.6, 174.38], ["M6", 87.4, 174.38], ["M6", 98.2, 174.38], ["M6", 109, 174.38], ["M6", 119.8, 174.38],
  ["M6", 11.8, 179.78], ["M6", 22.6, 179.78], ["M6", 33.4, 179.78], ["M6", 44.2, 179.78], ["M6", 55, 179.78], ["M6", 65.8, 179.78], ["M6", 76.6, 179.78], ["M6", 87.4, 179.78], ["M6", 98.2, 179.78], ["M6", 109, 179.78], ["M6", 119.8, 179.78],
  ["M6", 11.8, 185.18], ["M6", 22.6, 185.18], ["M6", 33.4, 185.18], ["M6", 44.2, 185.18], ["M6", 55, 185.18], ["M6", 65.8, 185.18], ["M6", 76.6, 185.18], ["M6", 87.4, 185.18], ["M6", 98.2, 185.18], ["M6", 109, 185.18], ["M6", 119.8, 185.18],
  ["M6", 11.8, 190.58], ["M6", 22.6, 190.58], ["M6", 33.4, 190.58], ["M6", 44.2, 190.58], ["M6", 55, 190.58], ["M6", 65.8, 190.58], ["M6", 76.6, 190.58], ["M6", 87.4, 190.58], ["M6", 98.2, 190.58], ["M6", 109, 190.58], ["M6", 119.8, 190.58],
  ["M6", 11.8, 195.98], ["M6", 22.6, 195.98], ["M6", 33.4, 195.98], ["M6", 44.2, 195.98], ["M6", 55, 195.98], ["M6", 65.8, 195.98], ["M6", 76.6, 195.98], ["M6", 87.4, 195.98], ["M6", 98.2, 195.98], ["M6", 109, 195.98], ["M6", 119.8, 195.98],
  ["M6", 11.8, 201.38], ["M6", 22.6, 201.38], ["M6", 33.4, 201.38], ["M6", 44.2, 201.38], ["M6", 55, 201.38], ["M6", 65.8, 201.38], ["M6", 76.6, 201.38], ["M6", 87.4, 201.38], ["M6", 98.2, 201.38], ["M6", 109, 201.38], ["M6", 119.8, 201.38],
  ["M6", 11.8, 206.78], ["M6", 22.6, 206.78], ["M6", 33.4, 206.78], ["M6", 44.2, 206.78], ["M6", 55, 206.78], ["M6", 65.8, 206.78], ["M6", 76.6, 206.78], ["M6", 87.4, 206.78], ["M6", 98.2, 206.78], ["M6", 109, 206.78], ["M6", 119.8, 206.78],
]
