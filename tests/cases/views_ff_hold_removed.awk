BEGIN { pin = "pin(\"pix_valid\")"; wanted = "hold_rising" }

# Each timing group of the pin is held back until it closes, and dropped if
# it is the wanted arc.
{
  if (index($0, pin " {") && !inside) { inside = 1; pin_depth = depth }
  if (inside && $0 ~ /^ *timing\(\) *\{/) { held = ""; type = ""; group_depth = depth }
  if (inside && match($0, /timing_type : [a-z_]+/)) type = substr($0, RSTART + 14, RLENGTH - 14)
  depth += gsub(/\{/, "{", $0) - gsub(/\}/, "}", $0)
  if (inside && group_depth != "") {
    held = held $0 "\n"
    if (depth <= group_depth) {
      if (type == wanted) removed++
      else printf "%s", held
      group_depth = ""
    }
  } else print
  if (inside && depth <= pin_depth) inside = 0
}

END { if (!removed) { print "no arc removed" > "/dev/stderr"; exit 1 } }
