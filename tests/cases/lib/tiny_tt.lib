/* Small hand-written library in ps, fF and pW, with the slew axis first */
library (tiny_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  leakage_power_unit : "1pW";
  voltage_unit : "1V";
  nom_voltage : 0.7;
  default_max_transition : 320;

  lu_table_template (slew_load_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 30");
    index_2 ("1, 4");
  }
  lu_table_template (load_2) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 4");
  }
  lu_table_template (data_clock_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("10, 30");
    index_2 ("10, 30");
  }

  cell (BUFx2_ASAP7_75t_R) {
    area : 0.0729;
    leakage_power () {
      value : 100;
      when : "(A * Y)";
    }
    leakage_power () {
      value : 200;
      when : "(!A * !Y)";
    }
    leakage_power () {
      value : 150;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 50;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (slew_load_2x2) {
          values ("10, 40", "20, 50");
        }
        cell_fall (slew_load_2x2) {
          values ("12, 42", "22, 52");
        }
        rise_transition (load_2) {
          values ("8, 20");
        }
        fall_transition (load_2) {
          values ("6, 18");
        }
      }
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
      rise_capacitance : 0.6;
      fall_capacitance : 0.4;
      max_transition : 250;
    }
  }

  cell (BUFx2_ASAP7_75t_L) {
    area : 0.0729;
    cell_leakage_power : 1000;
    leakage_power () {
      value : 800;
      when : "A";
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (slew_load_2x2) {
          values ("5, 20", "10, 25");
        }
        cell_fall (slew_load_2x2) {
          values ("6, 21", "11, 26");
        }
        rise_transition (load_2) {
          values ("4, 10");
        }
        fall_transition (load_2) {
          values ("3, 9");
        }
      }
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
  }

  cell (HB1xp67_ASAP7_75t_R) {
    area : 0.05832;
    leakage_power () {
      value : 50;
    }
    pin (Y) {
      direction : output;
      function : "(A)";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (slew_load_2x2) {
          values ("30, 60", "40, 70");
        }
        cell_fall (slew_load_2x2) {
          values ("31, 61", "41, 71");
        }
        rise_transition (load_2) {
          values ("10, 22");
        }
        fall_transition (load_2) {
          values ("9, 21");
        }
      }
    }
    pin (A) {
      direction : input;
      capacitance : 0.4;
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
          values ("5");
        }
        cell_fall (slew_load_2x2) {
          values ("4, 10", "8, 14");
        }
        rise_transition (scalar) {
          values ("7");
        }
        fall_transition (load_2) {
          values ("5, 11");
        }
      }
    }
    pin (A) {
      direction : input;
      capacitance : 0.7;
    }
  }

  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.2916;
    leakage_power () {
      value : 200;
      when : "D";
    }
    leakage_power () {
      value : 300;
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
        cell_rise (slew_load_2x2) {
          values ("40, 55", "44, 59");
        }
        cell_fall (slew_load_2x2) {
          values ("38, 53", "42, 57");
        }
        rise_transition (load_2) {
          values ("10, 22");
        }
        fall_transition (load_2) {
          values ("9, 21");
        }
      }
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (D) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (data_clock_2x2) {
          values ("10, 20", "14, 24");
        }
        fall_constraint (data_clock_2x2) {
          values ("11, 21", "15, 25");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (data_clock_2x2) {
          values ("2, 4", "3, 5");
        }
        fall_constraint (data_clock_2x2) {
          values ("1, 3", "2, 4");
        }
      }
    }
  }
}
