library (macro_derates_no_hold) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 80");
    index_2 ("1, 10");
  }
  lu_table_template (constraint_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("10, 80");
    index_2 ("10, 80");
  }
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(D * !SE) + (SE * SI)";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          values ("60, 90", "70, 100");
        }
        cell_fall (delay_2x2) {
          values ("55, 80", "65, 90");
        }
      }
    }
    pin (D) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          values ("30, 25", "40, 35");
        }
        fall_constraint (constraint_2x2) {
          values ("28, 22", "38, 30");
        }
      }
    }
  }
}
