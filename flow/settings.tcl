# Each stage's settings are in a file of their own, so that make restarts the
# flow from the first stage whose settings changed.
foreach stage {synth floorplan pdn place cts route finish} {
  source flow/settings/$stage.tcl
}
