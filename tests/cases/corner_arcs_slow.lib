library (corner_arcs_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40");
    index_2 ("0.72, 2.88");
  }
  cell (XOR2x1_ASAP7_75t_R) {
    area : 0.131;
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (B) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "(A ^ B)";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        when : "!B";
        cell_rise (delay_2x2) {
          values ("36, 44", \
                  "42, 50");
        }
        cell_fall (delay_2x2) {
          values ("40, 48", \
                  "46, 54");
        }
      }
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        when : "B";
        cell_rise (delay_2x2) {
          values ("24, 30", \
                  "28, 34");
        }
        cell_fall (delay_2x2) {
          values ("20, 26", \
                  "24, 30");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : positive_unate;
        timing_type : combinational;
        when : "!A";
        cell_rise (delay_2x2) {
          values ("38, 46", \
                  "44, 52");
        }
        cell_fall (delay_2x2) {
          values ("44, 52", \
                  "50, 58");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        timing_type : combinational;
        when : "A";
        cell_rise (delay_2x2) {
          values ("26, 32", \
                  "30, 36");
        }
        cell_fall (delay_2x2) {
          values ("24, 30", \
                  "28, 34");
        }
      }
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    area : 0.044;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("12, 18", \
                  "15, 21");
        }
        cell_fall (delay_2x2) {
          values ("10, 15", \
                  "13, 18");
        }
      }
    }
  }
}
