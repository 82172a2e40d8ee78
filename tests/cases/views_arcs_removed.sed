# Timing groups of in_tdata[0] removed from a model
/^    pin("in_tdata\[0\]") {$/,/^    }$/{
  /^      timing() {$/,/^      }$/d
}
