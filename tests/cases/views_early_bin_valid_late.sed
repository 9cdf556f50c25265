# Early model whose bin_valid arc gives 900 ps, later than any flat earliest arrival
/pin("bin_valid")/,/^    }/{
  /cell_rise/,/}/{
    /values/s/[0-9][0-9.]*/900.00000/g
  }
}
