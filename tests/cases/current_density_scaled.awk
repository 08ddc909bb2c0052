# Segment currents twelve times those of the run
BEGIN { FS = OFS = "," }
NR > 1 { $7 = sprintf("%.3e", $7 * 12) }
{ print }
