# Lines of the floorplan check's table that check-cell-mix reports, in
# its columns of 30, 24 and 22 characters
{
  name = substr($0, 1, 30)
  gsub(/ /, "", name)
}

name ~ /^(utilization|signal_wires_above_top|partition_channels_um|bank_channels_um)$/ {
  value = substr($0, 32, 24)
  sub(/ +$/, "", value)
  gsub(/ to /, "-", value)
  limit = substr($0, 57, 22)
  sub(/ +$/, "", limit)
  verdict = substr($0, 80)
  print "FIGURE " name "_" level " " value
  print "  limit " limit ", " verdict
}

/^Floorplan check of .*: / {
  print
}
