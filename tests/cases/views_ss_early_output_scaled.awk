BEGIN { pin = "pin(\"s_axi_rvalid\")"; wanted = "rising_edge"; early = 1; factor = 0.9 }

# Values of the chosen arc of the pin, scaled
{
  line = $0
  if (index(line, pin " {") && !inside) { inside = 1; pin_depth = depth }
  if (inside && line ~ /^ *timing\(\) *\{/) { type = ""; sdf = 0 }
  if (inside && match(line, /timing_type : [a-z_]+/)) type = substr(line, RSTART + 14, RLENGTH - 14)
  if (inside && line ~ /sdf_cond/) sdf = 1
  if (inside && type == wanted && sdf == early && line ~ /^ *(values\(|")/) {
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?/)) {
      out = out substr(line, 1, RSTART - 1) sprintf("%.4g", substr(line, RSTART, RLENGTH) * factor)
      line = substr(line, RSTART + RLENGTH)
    }
    line = out line
    changed++
  }
  depth += gsub(/\{/, "{", $0) - gsub(/\}/, "}", $0)
  if (inside && depth <= pin_depth) inside = 0
  print line
}

END { if (!changed) { print "no arc changed" > "/dev/stderr"; exit 1 } }
