/* Small hand-written memory macro in ns, pF and uW */
library (tiny_ram) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  leakage_power_unit : "1uW";

  lu_table_template (ram_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01, 0.1");
    index_2 ("0.001, 0.1");
  }
  lu_table_template (ram_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.01, 0.1");
    index_2 ("0.01, 0.1");
  }
  type (tiny_ram_data) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (tiny_ram_4x2) {
    area : 12.5;
    interface_timing : true;
    cell_leakage_power : 2.0;
    memory () {
      type : ram;
      address_width : 2;
      word_width : 2;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    bus (addr) {
      bus_type : tiny_ram_data;
      direction : input;
      capacitance : 0.001;
      timing () {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint (ram_check) {
          values ("0.05, 0.05", "0.06, 0.06");
        }
        fall_constraint (ram_check) {
          values ("0.05, 0.05", "0.06, 0.06");
        }
      }
    }
    bus (dout) {
      bus_type : tiny_ram_data;
      direction : output;
      max_capacitance : 0.1;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (ram_delay) {
          values ("0.2, 0.3", "0.2, 0.3");
        }
        cell_fall (ram_delay) {
          values ("0.2, 0.3", "0.2, 0.3");
        }
        rise_transition (ram_delay) {
          values ("0.01, 0.05", "0.01, 0.05");
        }
        fall_transition (ram_delay) {
          values ("0.01, 0.05", "0.01, 0.05");
        }
      }
    }
  }
}
