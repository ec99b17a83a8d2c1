# ------------------------------------------------------------------
# mxu_cluster_supply.toml : supply points on M9 under the bump pads
# ------------------------------------------------------------------

# Generated from build/mxu_cluster/supply_points.toml, which
# flow/pdn_cluster.tcl writes, by make cluster-supply

[power]
sources.VDD = [
  ["M9", 26.900, 17.000],
  ["M9", 26.900, 25.000],
  ["M9", 26.900, 33.000],
  ["M9", 26.900, 67.000],
  ["M9", 26.900, 75.000],
  ["M9", 26.900, 83.000],
  ["M9", 26.900, 117.000],
  ["M9", 26.900, 125.000],
  ["M9", 26.900, 133.000],
  ["M9", 26.900, 167.000],
  ["M9", 26.900, 175.000],
  ["M9", 26.900, 183.000],
  ["M9", 26.900, 217.000],
  ["M9", 26.900, 225.000],
  ["M9", 26.900, 233.000],
  ["M9", 26.900, 267.000],
  ["M9", 26.900, 275.000],
  ["M9", 26.900, 283.000],
  ["M9", 26.900, 317.000],
  ["M9", 26.900, 325.000],
  ["M9", 26.900, 333.000],
  ["M9", 26.900, 367.000],
  ["M9", 26.900, 375.000],
  ["M9", 26.900, 383.000],
  ["M9", 70.100, 17.000],
  ["M9", 70.100, 25.000],
  ["M9", 70.100, 33.000],
  ["M9", 80.900, 17.000],
  ["M9", 80.900, 25.000],
  ["M9", 80.900, 33.000],
  ["M9", 70.100, 67.000],
  ["M9", 70.100, 75.000],
  ["M9", 70.100, 83.000],
  ["M9", 80.900, 67.000],
  ["M9", 80.900, 75.000],
  ["M9", 80.900, 83.000],
  ["M9", 70.100, 117.000],
  ["M9", 70.100, 125.000],
  ["M9", 70.100, 133.000],
  ["M9", 80.900, 117.000],
  ["M9", 80.900, 125.000],
  ["M9", 80.900, 133.000],
  ["M9", 70.100, 167.000],
  ["M9", 70.100, 175.000],
  ["M9", 70.100, 183.000],
  ["M9", 80.900, 167.000],
  ["M9", 80.900, 175.000],
  ["M9", 80.900, 183.000],
  ["M9", 70.100, 217.000],
  ["M9", 70.100, 225.000],
  ["M9", 70.100, 233.000],
  ["M9", 80.900, 217.000],
  ["M9", 80.900, 225.000],
  ["M9", 80.900, 233.000],
  ["M9", 70.100, 267.000],
  ["M9", 70.100, 275.000],
  ["M9", 70.100, 283.000],
  ["M9", 80.900, 267.000],
  ["M9", 80.900, 275.000],
  ["M9", 80.900, 283.000],
  ["M9", 70.100, 317.000],
  ["M9", 70.100, 325.000],
  ["M9", 70.100, 333.000],
  ["M9", 80.900, 317.000],
  ["M9", 80.900, 325.000],
  ["M9", 80.900, 333.000],
  ["M9", 70.100, 367.000],
  ["M9", 70.100, 375.000],
  ["M9", 70.100, 383.000],
  ["M9", 80.900, 367.000],
  ["M9", 80.900, 375.000],
  ["M9", 80.900, 383.000],
  ["M9", 124.100, 17.000],
  ["M9", 124.100, 25.000],
  ["M9", 124.100, 33.000],
  ["M9", 124.100, 67.000],
  ["M9", 124.100, 75.000],
  ["M9", 124.100, 83.000],
  ["M9", 124.100, 117.000],
  ["M9", 124.100, 125.000],
  ["M9", 124.100, 133.000],
  ["M9", 124.100, 167.000],
  ["M9", 124.100, 175.000],
  ["M9", 124.100, 183.000],
  ["M9", 124.100, 217.000],
  ["M9", 124.100, 225.000],
  ["M9", 124.100, 233.000],
  ["M9", 124.100, 267.000],
  ["M9", 124.100, 275.000],
  ["M9", 124.100, 283.000],
  ["M9", 124.100, 317.000],
  ["M9", 124.100, 325.000],
  ["M9", 124.100, 333.000],
  ["M9", 124.100, 367.000],
  ["M9", 124.100, 375.000],
  ["M9", 124.100, 383.000],
  ["M9", 167.300, 17.000],
  ["M9", 167.300, 25.000],
  ["M9", 167.300, 33.000],
  ["M9", 178.100, 17.000],
  ["M9", 178.100, 25.000],
  ["M9", 178.100, 33.000],
  ["M9", 167.300, 67.000],
  ["M9", 167.300, 75.000],
  ["M9", 167.300, 83.000],
  ["M9", 178.100, 67.000],
  ["M9", 178.100, 75.000],
  ["M9", 178.100, 83.000],
  ["M9", 167.300, 117.000],
  ["M9", 167.300, 125.000],
  ["M9", 167.300, 133.000],
  ["M9", 178.100, 117.000],
  ["M9", 178.100, 125.000],
  ["M9", 178.100, 133.000],
  ["M9", 167.300, 167.000],
  ["M9", 167.300, 175.000],
  ["M9", 167.300, 183.000],
  ["M9", 178.100, 167.000],
  ["M9", 178.100, 175.000],
  ["M9", 178.100, 183.000],
  ["M9", 167.300, 217.000],
  ["M9", 167.300, 225.000],
  ["M9", 167.300, 233.000],
  ["M9", 178.100, 217.000],
  ["M9", 178.100, 225.000],
  ["M9", 178.100, 233.000],
  ["M9", 167.300, 267.000],
  ["M9", 167.300, 275.000],
  ["M9", 167.300, 283.000],
  ["M9", 178.100, 267.000],
  ["M9", 178.100, 275.000],
  ["M9", 178.100, 283.000],
  ["M9", 167.300, 317.000],
  ["M9", 167.300, 325.000],
  ["M9", 167.300, 333.000],
  ["M9", 178.100, 317.000],
  ["M9", 178.100, 325.000],
  ["M9", 178.100, 333.000],
  ["M9", 167.300, 367.000],
  ["M9", 167.300, 375.000],
  ["M9", 167.300, 383.000],
  ["M9", 178.100, 367.000],
  ["M9", 178.100, 375.000],
  ["M9", 178.100, 383.000],
  ["M9", 221.300, 17.000],
  ["M9", 221.300, 25.000],
  ["M9", 221.300, 33.000],
  ["M9", 232.100, 17.000],
  ["M9", 232.100, 25.000],
  ["M9", 232.100, 33.000],
  ["M9", 221.300, 67.000],
  ["M9", 221.300, 75.000],
  ["M9", 221.300, 83.000],
  ["M9", 232.100, 67.000],
  ["M9", 232.100, 75.000],
  ["M9", 232.100, 83.000],
  ["M9", 221.300, 117.000],
  ["M9", 221.300, 125.000],
  ["M9", 221.300, 133.000],
  ["M9", 232.100, 117.000],
  ["M9", 232.100, 125.000],
  ["M9", 232.100, 133.000],
  ["M9", 221.300, 167.000],
  ["M9", 221.300, 175.000],
  ["M9", 221.300, 183.000],
  ["M9", 232.100, 167.000],
  ["M9", 232.100, 175.000],
  ["M9", 232.100, 183.000],
  ["M9", 221.300, 217.000],
  ["M9", 221.300, 225.000],
  ["M9", 221.300, 233.000],
  ["M9", 232.100, 217.000],
  ["M9", 232.100, 225.000],
  ["M9", 232.100, 233.000],
  ["M9", 221.300, 267.000],
  ["M9", 221.300, 275.000],
  ["M9", 221.300, 283.000],
  ["M9", 232.100, 267.000],
  ["M9", 232.100, 275.000],
  ["M9", 232.100, 283.000],
  ["M9", 221.300, 317.000],
  ["M9", 221.300, 325.000],
  ["M9", 221.300, 333.000],
  ["M9", 232.100, 317.000],
  ["M9", 232.100, 325.000],
  ["M9", 232.100, 333.000],
  ["M9", 221.300, 367.000],
  ["M9", 221.300, 375.000],
  ["M9", 221.300, 383.000],
  ["M9", 232.100, 367.000],
  ["M9", 232.100, 375.000],
  ["M9", 232.100, 383.000],
  ["M9", 275.300, 17.000],
  ["M9", 275.300, 25.000],
  ["M9", 275.300, 33.000],
  ["M9", 275.300, 67.000],
  ["M9", 275.300, 75.000],
  ["M9", 275.300, 83.000],
  ["M9", 275.300, 117.000],
  ["M9", 275.300, 125.000],
  ["M9", 275.300, 133.000],
  ["M9", 275.300, 167.000],
  ["M9", 275.300, 175.000],
  ["M9", 275.300, 183.000],
  ["M9", 275.300, 217.000],
  ["M9", 275.300, 225.000],
  ["M9", 275.300, 233.000],
  ["M9", 275.300, 267.000],
  ["M9", 275.300, 275.000],
  ["M9", 275.300, 283.000],
  ["M9", 275.300, 317.000],
  ["M9", 275.300, 325.000],
  ["M9", 275.300, 333.000],
  ["M9", 275.300, 367.000],
  ["M9", 275.300, 375.000],
  ["M9", 275.300, 383.000],
  ["M9", 318.500, 17.000],
  ["M9", 318.500, 25.000],
  ["M9", 318.500, 33.000],
  ["M9", 329.300, 17.000],
  ["M9", 329.300, 25.000],
  ["M9", 329.300, 33.000],
  ["M9", 318.500, 67.000],
  ["M9", 318.500, 75.000],
  ["M9", 318.500, 83.000],
  ["M9", 329.300, 67.000],
  ["M9", 329.300, 75.000],
  ["M9", 329.300, 83.000],
  ["M9", 318.500, 117.000],
  ["M9", 318.500, 125.000],
  ["M9", 318.500, 133.000],
  ["M9", 329.300, 117.000],
  ["M9", 329.300, 125.000],
  ["M9", 329.300, 133.000],
  ["M9", 318.500, 167.000],
  ["M9", 318.500, 175.000],
  ["M9", 318.500, 183.000],
  ["M9", 329.300, 167.000],
  ["M9", 329.300, 175.000],
  ["M9", 329.300, 183.000],
  ["M9", 318.500, 217.000],
  ["M9", 318.500, 225.000],
  ["M9", 318.500, 233.000],
  ["M9", 329.300, 217.000],
  ["M9", 329.300, 225.000],
  ["M9", 329.300, 233.000],
  ["M9", 318.500, 267.000],
  ["M9", 318.500, 275.000],
  ["M9", 318.500, 283.000],
  ["M9", 329.300, 267.000],
  ["M9", 329.300, 275.000],
  ["M9", 329.300, 283.000],
  ["M9", 318.500, 317.000],
  ["M9", 318.500, 325.000],
  ["M9", 318.500, 333.000],
  ["M9", 329.300, 317.000],
  ["M9", 329.300, 325.000],
  ["M9", 329.300, 333.000],
  ["M9", 318.500, 367.000],
  ["M9", 318.500, 375.000],
  ["M9", 318.500, 383.000],
  ["M9", 329.300, 367.000],
  ["M9", 329.300, 375.000],
  ["M9", 329.300, 383.000],
  ["M9", 372.500, 17.000],
  ["M9", 372.500, 25.000],
  ["M9", 372.500, 33.000],
  ["M9", 372.500, 67.000],
  ["M9", 372.500, 75.000],
  ["M9", 372.500, 83.000],
  ["M9", 372.500, 117.000],
  ["M9", 372.500, 125.000],
  ["M9", 372.500, 133.000],
  ["M9", 372.500, 167.000],
  ["M9", 372.500, 175.000],
  ["M9", 372.500, 183.000],
  ["M9", 372.500, 217.000],
  ["M9", 372.500, 225.000],
  ["M9", 372.500, 233.000],
  ["M9", 372.500, 267.000],
  ["M9", 372.500, 275.000],
  ["M9", 372.500, 283.000],
  ["M9", 372.500, 317.000],
  ["M9", 372.500, 325.000],
  ["M9", 372.500, 333.000],
  ["M9", 372.500, 367.000],
  ["M9", 372.500, 375.000],
  ["M9", 372.500, 383.000]
]
sources.VSS = [
  ["M9", 45.900, 42.000],
  ["M9", 45.900, 50.000],
  ["M9", 45.900, 58.000],
  ["M9", 56.700, 42.000],
  ["M9", 56.700, 50.000],
  ["M9", 56.700, 58.000],
  ["M9", 45.900, 92.000],
  ["M9", 45.900, 100.000],
  ["M9", 45.900, 108.000],
  ["M9", 56.700, 92.000],
  ["M9", 56.700, 100.000],
  ["M9", 56.700, 108.000],
  ["M9", 45.900, 142.000],
  ["M9", 45.900, 150.000],
  ["M9", 45.900, 158.000],
  ["M9", 56.700, 142.000],
  ["M9", 56.700, 150.000],
  ["M9", 56.700, 158.000],
  ["M9", 45.900, 192.000],
  ["M9", 45.900, 200.000],
  ["M9", 45.900, 208.000],
  ["M9", 56.700, 192.000],
  ["M9", 56.700, 200.000],
  ["M9", 56.700, 208.000],
  ["M9", 45.900, 242.000],
  ["M9", 45.900, 250.000],
  ["M9", 45.900, 258.000],
  ["M9", 56.700, 242.000],
  ["M9", 56.700, 250.000],
  ["M9", 56.700, 258.000],
  ["M9", 45.900, 292.000],
  ["M9", 45.900, 300.000],
  ["M9", 45.900, 308.000],
  ["M9", 56.700, 292.000],
  ["M9", 56.700, 300.000],
  ["M9", 56.700, 308.000],
  ["M9", 45.900, 342.000],
  ["M9", 45.900, 350.000],
  ["M9", 45.900, 358.000],
  ["M9", 56.700, 342.000],
  ["M9", 56.700, 350.000],
  ["M9", 56.700, 358.000],
  ["M9", 45.900, 392.000],
  ["M9", 45.900, 400.000],
  ["M9", 45.900, 408.000],
  ["M9", 56.700, 392.000],
  ["M9", 56.700, 400.000],
  ["M9", 56.700, 408.000],
  ["M9", 99.900, 42.000],
  ["M9", 99.900, 50.000],
  ["M9", 99.900, 58.000],
  ["M9", 99.900, 92.000],
  ["M9", 99.900, 100.000],
  ["M9", 99.900, 108.000],
  ["M9", 99.900, 142.000],
  ["M9", 99.900, 150.000],
  ["M9", 99.900, 158.000],
  ["M9", 99.900, 192.000],
  ["M9", 99.900, 200.000],
  ["M9", 99.900, 208.000],
  ["M9", 99.900, 242.000],
  ["M9", 99.900, 250.000],
  ["M9", 99.900, 258.000],
  ["M9", 99.900, 292.000],
  ["M9", 99.900, 300.000],
  ["M9", 99.900, 308.000],
  ["M9", 99.900, 342.000],
  ["M9", 99.900, 350.000],
  ["M9", 99.900, 358.000],
  ["M9", 99.900, 392.000],
  ["M9", 99.900, 400.000],
  ["M9", 99.900, 408.000],
  ["M9", 143.100, 42.000],
  ["M9", 143.100, 50.000],
  ["M9", 143.100, 58.000],
  ["M9", 153.900, 42.000],
  ["M9", 153.900, 50.000],
  ["M9", 153.900, 58.000],
  ["M9", 143.100, 92.000],
  ["M9", 143.100, 100.000],
  ["M9", 143.100, 108.000],
  ["M9", 153.900, 92.000],
  ["M9", 153.900, 100.000],
  ["M9", 153.900, 108.000],
  ["M9", 143.100, 142.000],
  ["M9", 143.100, 150.000],
  ["M9", 143.100, 158.000],
  ["M9", 153.900, 142.000],
  ["M9", 153.900, 150.000],
  ["M9", 153.900, 158.000],
  ["M9", 143.100, 192.000],
  ["M9", 143.100, 200.000],
  ["M9", 143.100, 208.000],
  ["M9", 153.900, 192.000],
  ["M9", 153.900, 200.000],
  ["M9", 153.900, 208.000],
  ["M9", 143.100, 242.000],
  ["M9", 143.100, 250.000],
  ["M9", 143.100, 258.000],
  ["M9", 153.900, 242.000],
  ["M9", 153.900, 250.000],
  ["M9", 153.900, 258.000],
  ["M9", 143.100, 292.000],
  ["M9", 143.100, 300.000],
  ["M9", 143.100, 308.000],
  ["M9", 153.900, 292.000],
  ["M9", 153.900, 300.000],
  ["M9", 153.900, 308.000],
  ["M9", 143.100, 342.000],
  ["M9", 143.100, 350.000],
  ["M9", 143.100, 358.000],
  ["M9", 153.900, 342.000],
  ["M9", 153.900, 350.000],
  ["M9", 153.900, 358.000],
  ["M9", 143.100, 392.000],
  ["M9", 143.100, 400.000],
  ["M9", 143.100, 408.000],
  ["M9", 153.900, 392.000],
  ["M9", 153.900, 400.000],
  ["M9", 153.900, 408.000],
  ["M9", 197.100, 42.000],
  ["M9", 197.100, 50.000],
  ["M9", 197.100, 58.000],
  ["M9", 207.900, 42.000],
  ["M9", 207.900, 50.000],
  ["M9", 207.900, 58.000],
  ["M9", 197.100, 92.000],
  ["M9", 197.100, 100.000],
  ["M9", 197.100, 108.000],
  ["M9", 207.900, 92.000],
  ["M9", 207.900, 100.000],
  ["M9", 207.900, 108.000],
  ["M9", 197.100, 142.000],
  ["M9", 197.100, 150.000],
  ["M9", 197.100, 158.000],
  ["M9", 207.900, 142.000],
  ["M9", 207.900, 150.000],
  ["M9", 207.900, 158.000],
  ["M9", 197.100, 192.000],
  ["M9", 197.100, 200.000],
  ["M9", 197.100, 208.000],
  ["M9", 207.900, 192.000],
  ["M9", 207.900, 200.000],
  ["M9", 207.900, 208.000],
  ["M9", 197.100, 242.000],
  ["M9", 197.100, 250.000],
  ["M9", 197.100, 258.000],
  ["M9", 207.900, 242.000],
  ["M9", 207.900, 250.000],
  ["M9", 207.900, 258.000],
  ["M9", 197.100, 292.000],
  ["M9", 197.100, 300.000],
  ["M9", 197.100, 308.000],
  ["M9", 207.900, 292.000],
  ["M9", 207.900, 300.000],
  ["M9", 207.900, 308.000],
  ["M9", 197.100, 342.000],
  ["M9", 197.100, 350.000],
  ["M9", 197.100, 358.000],
  ["M9", 207.900, 342.000],
  ["M9", 207.900, 350.000],
  ["M9", 207.900, 358.000],
  ["M9", 197.100, 392.000],
  ["M9", 197.100, 400.000],
  ["M9", 197.100, 408.000],
  ["M9", 207.900, 392.000],
  ["M9", 207.900, 400.000],
  ["M9", 207.900, 408.000],
  ["M9", 251.100, 42.000],
  ["M9", 251.100, 50.000],
  ["M9", 251.100, 58.000],
  ["M9", 251.100, 92.000],
  ["M9", 251.100, 100.000],
  ["M9", 251.100, 108.000],
  ["M9", 251.100, 142.000],
  ["M9", 251.100, 150.000],
  ["M9", 251.100, 158.000],
  ["M9", 251.100, 192.000],
  ["M9", 251.100, 200.000],
  ["M9", 251.100, 208.000],
  ["M9", 251.100, 242.000],
  ["M9", 251.100, 250.000],
  ["M9", 251.100, 258.000],
  ["M9", 251.100, 292.000],
  ["M9", 251.100, 300.000],
  ["M9", 251.100, 308.000],
  ["M9", 251.100, 342.000],
  ["M9", 251.100, 350.000],
  ["M9", 251.100, 358.000],
  ["M9", 251.100, 392.000],
  ["M9", 251.100, 400.000],
  ["M9", 251.100, 408.000],
  ["M9", 294.300, 42.000],
  ["M9", 294.300, 50.000],
  ["M9", 294.300, 58.000],
  ["M9", 305.100, 42.000],
  ["M9", 305.100, 50.000],
  ["M9", 305.100, 58.000],
  ["M9", 294.300, 92.000],
  ["M9", 294.300, 100.000],
  ["M9", 294.300, 108.000],
  ["M9", 305.100, 92.000],
  ["M9", 305.100, 100.000],
  ["M9", 305.100, 108.000],
  ["M9", 294.300, 142.000],
  ["M9", 294.300, 150.000],
  ["M9", 294.300, 158.000],
  ["M9", 305.100, 142.000],
  ["M9", 305.100, 150.000],
  ["M9", 305.100, 158.000],
  ["M9", 294.300, 192.000],
  ["M9", 294.300, 200.000],
  ["M9", 294.300, 208.000],
  ["M9", 305.100, 192.000],
  ["M9", 305.100, 200.000],
  ["M9", 305.100, 208.000],
  ["M9", 294.300, 242.000],
  ["M9", 294.300, 250.000],
  ["M9", 294.300, 258.000],
  ["M9", 305.100, 242.000],
  ["M9", 305.100, 250.000],
  ["M9", 305.100, 258.000],
  ["M9", 294.300, 292.000],
  ["M9", 294.300, 300.000],
  ["M9", 294.300, 308.000],
  ["M9", 305.100, 292.000],
  ["M9", 305.100, 300.000],
  ["M9", 305.100, 308.000],
  ["M9", 294.300, 342.000],
  ["M9", 294.300, 350.000],
  ["M9", 294.300, 358.000],
  ["M9", 305.100, 342.000],
  ["M9", 305.100, 350.000],
  ["M9", 305.100, 358.000],
  ["M9", 294.300, 392.000],
  ["M9", 294.300, 400.000],
  ["M9", 294.300, 408.000],
  ["M9", 305.100, 392.000],
  ["M9", 305.100, 400.000],
  ["M9", 305.100, 408.000],
  ["M9", 348.300, 42.000],
  ["M9", 348.300, 50.000],
  ["M9", 348.300, 58.000],
  ["M9", 348.300, 92.000],
  ["M9", 348.300, 100.000],
  ["M9", 348.300, 108.000],
  ["M9", 348.300, 142.000],
  ["M9", 348.300, 150.000],
  ["M9", 348.300, 158.000],
  ["M9", 348.300, 192.000],
  ["M9", 348.300, 200.000],
  ["M9", 348.300, 208.000],
  ["M9", 348.300, 242.000],
  ["M9", 348.300, 250.000],
  ["M9", 348.300, 258.000],
  ["M9", 348.300, 292.000],
  ["M9", 348.300, 300.000],
  ["M9", 348.300, 308.000],
  ["M9", 348.300, 342.000],
  ["M9", 348.300, 350.000],
  ["M9", 348.300, 358.000],
  ["M9", 348.300, 392.000],
  ["M9", 348.300, 400.000],
  ["M9", 348.300, 408.000]
]
