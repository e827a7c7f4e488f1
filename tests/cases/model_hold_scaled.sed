# Deliberate test bug: the decimal point of every entry in the hold tables of one request flit pin moves one place left, so that the model asks for about a tenth of the hold that the block needs.
/^    pin("hn_req_flit\[5\]") {$/,/^    }$/ {
  /timing_type : hold_rising;/,/^      }$/ s/\([0-9]\)\.\([0-9]\)/.\1\2/g
}
