# Deliberate error: the setup of rising s_axis_tvalid against the rising edge of clk is set to zero
# over its whole table, below what the block needs at every point.
/pin ("s_axis_tvalid")/,/^    }/ {
  /timing_type : setup_rising;/,/^        }/ {
    /values (/,/");$/ s/"[-0-9., ]*"/"0.0, 0.0, 0.0, 0.0"/
  }
}
