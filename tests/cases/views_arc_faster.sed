# Setup arc of in_tdata[0] on a rising input made 500 ps or more faster
/^    pin("in_tdata\[0\]") {$/,/^    }$/{
  /timing_type : setup_rising;/,/^      }$/{
    /rise_constraint/,/}/s/values("[^"]*")/values("-500.00000")/
  }
}
