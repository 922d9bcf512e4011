# ------------------------------------------------------------------
# view_setup_shifted.awk : model with lane 1 setup arcs 50 ps late
# ------------------------------------------------------------------

# Every setup constraint of lane1_data and lane1_marker grows by 50 ps.
/^ *pin\("/ { lane1 = ($0 ~ /pin\("lane1_(data\[[0-9]+\]|marker)"\)/); setup = 0 }
/^ *timing\(\)/ { setup = 0 }
/timing_type : setup_rising/ { setup = lane1 }

setup && /values\("/ {
    match($0, /"[^"]*"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 50
    printf "%svalues(\"%.5f\");\n", substr($0, 1, index($0, "values") - 1), value
    shifted++
    next
}

{ print }

END { if (!shifted) exit 1 }
