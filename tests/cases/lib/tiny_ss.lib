/* Small hand-written library in ns, pF and nW, with the load axis first */
library (tiny_ss) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  leakage_power_unit : "1nW";
  voltage_unit : "1V";
  nom_voltage : 0.63;
  default_max_transition : 0.32;

  lu_table_template (load_slew_2x2) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1 ("0.001, 0.004");
    index_2 ("0.01, 0.03");
  }
  lu_table_template (load_2) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.004");
  }
  lu_table_template (clock_data_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.01, 0.03");
    index_2 ("0.01, 0.03");
  }

  cell (BUFx2_ASAP7_75t_R) {
    area : 0.0729
    leakage_power () {
      value : 0.1;
      when : "(A * Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0.2;
      when : "(!A * !Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0.15;
      related_pg_pin : VDD;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 0.05;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (load_slew_2x2) {
          values ( \
            "0.010, 0.020", \
            "0.040, 0.050" \
          );
        }
        cell_fall (load_slew_2x2) {
          values ("0.012, 0.022", "0.042, 0.052");
        }
        rise_transition (load_2) {
          values ("0.008, 0.020");
        }
        fall_transition (load_2) {
          values ("0.006, 0.018");
        }
      }
      internal_power () {
        related_pin : "A";
        rise_power (scalar) { values ("1.0"); }
        fall_power (scalar) { values ("1.0"); }
      }
    }
    pin (A) {
      direction : input;
      capacitance : 0.0005;
      rise_capacitance : 0.0006;
      fall_capacitance : 0.0004;
      max_transition : 0.25;
    }
  }

  cell (BUFx2_ASAP7_75t_L) {
    area : 0.0729;
    cell_leakage_power : 1.0;
    leakage_power () {
      value : 0.8;
      when : "A";
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (load_slew_2x2) {
          values ("0.005, 0.010", "0.020, 0.025");
        }
        cell_fall (load_slew_2x2) {
          values ("0.006, 0.011", "0.021, 0.026");
        }
        rise_transition (load_2) {
          values ("0.004, 0.010");
        }
        fall_transition (load_2) {
          values ("0.003, 0.009");
        }
      }
    }
    pin (A) {
      direction : input;
      capacitance : 0.0005;
    }
  }

  cell (HB1xp67_ASAP7_75t_R) {
    area : 0.05832;
    leakage_power () {
      value : 0.05;
    }
    pin (Y) {
      direction : output;
      function : "(A)";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (load_slew_2x2) {
          values ("0.030, 0.040", "0.060, 0.070");
        }
        cell_fall (load_slew_2x2) {
          values ("0.031, 0.041", "0.061, 0.071");
        }
        rise_transition (load_2) {
          values ("0.010, 0.022");
        }
        fall_transition (load_2) {
          values ("0.009, 0.021");
        }
      }
    }
    pin (A) {
      direction : input;
      capacitance : 0.0004;
    }
  }

  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
    pin (Y) {
      direction : output;
      function : "A'";
      timing () {
        related_pin : "A";
        cell_rise (scalar) {
          values ("0.005");
        }
        cell_fall (load_slew_2x2) {
          values ("0.004, 0.008", "0.010, 0.014");
        }
        rise_transition (scalar) {
          values ("0.007");
        }
        fall_transition (load_2) {
          values ("0.005, 0.011");
        }
      }
    }
    pin (A) {
      direction : input;
      capacitance : 0.0007;
    }
  }

  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.2916;
    leakage_power () {
      value : 0.2;
      when : "D";
    }
    leakage_power () {
      value : 0.3;
      when : "!D";
    }
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (load_slew_2x2) {
          values ("0.040, 0.044", "0.055, 0.059");
        }
        cell_fall (load_slew_2x2) {
          values ("0.038, 0.042", "0.053, 0.057");
        }
        rise_transition (load_2) {
          values ("0.010, 0.022");
        }
        fall_transition (load_2) {
          values ("0.009, 0.021");
        }
      }
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.0005;
    }
    pin (D) {
      direction : input;
      capacitance : 0.0006;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (clock_data_2x2) {
          values ("0.010, 0.014", "0.020, 0.024");
        }
        fall_constraint (clock_data_2x2) {
          values ("0.011, 0.015", "0.021, 0.025");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (clock_data_2x2) {
          values ("0.002, 0.003", "0.004, 0.005");
        }
        fall_constraint (clock_data_2x2) {
          values ("0.001, 0.002", "0.003, 0.004");
        }
      }
    }
  }
}
