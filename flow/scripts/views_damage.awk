# Damaged timing model

# Raise the first setup value of sym_valid by 50 ps
/pin\("sym_valid"\)/ { valid = 1 }
valid && /timing_type : setup_rising/ { raise = 1 }
raise && /values\("/ {
  match($0, /-?[0-9]+\.[0-9]+/)
  value = substr($0, RSTART, RLENGTH) + 0.05
  $0 = substr($0, 1, RSTART - 1) sprintf("%.5f", value) substr($0, RSTART + RLENGTH)
  raise = 0
  valid = 0
}

# Remove the clock-to-output arc of sym_ready
/pin\("sym_ready"\)/ { ready = 1 }
ready && /timing\(\)/ { skip = 1; depth = 0 }
skip {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) {
    skip = 0
    ready = 0
  }
  next
}

{ print }
