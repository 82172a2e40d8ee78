# Layer of in_tready's pin and the M4 obstruction removed from the abstract
/^  PIN in_tready$/,/^  END in_tready$/{
  /^      LAYER /d
}
/^  OBS$/,/^  END$/{
  /^    LAYER M4 ;$/,/^     RECT /d
}
