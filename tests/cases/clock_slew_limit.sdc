# A clock-path slew limit far below what any tree reaches
set_max_transition 0.05 -clock_path [all_clocks]
