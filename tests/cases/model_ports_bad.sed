# Every delay and slew of out_valid 10 ns longer
/pin("out_valid")/,/pin("rst_core_n")/s/\([",]\)\([0-9]\)\./\11\2./g

# The setup arc of in_data[3] left out
/pin("in_data\[3\]")/,/^    }$/{
  /^      timing() {$/{
    N
    N
    /timing_type : setup_rising;/{
      :arc
      N
      /\n      }$/!b arc
      d
    }
  }
}
