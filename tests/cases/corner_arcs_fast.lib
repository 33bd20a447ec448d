library (corner_arcs_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40");
    index_2 ("0.72, 2.88");
  }
  /* A -> Y negative_unate when B is left out */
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
          values ("18, 22", \
                  "21, 25");
        }
        cell_fall (delay_2x2) {
          values ("20, 24", \
                  "23, 27");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : positive_unate;
        timing_type : combinational;
        when : "!A";
        cell_rise (delay_2x2) {
          values ("19, 23", \
                  "22, 26");
        }
        cell_fall (delay_2x2) {
          values ("22, 26", \
                  "25, 29");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        timing_type : combinational;
        when : "A";
        cell_rise (delay_2x2) {
          values ("13, 16", \
                  "15, 18");
        }
        cell_fall (delay_2x2) {
          values ("12, 15", \
                  "14, 17");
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
          values ("6, 9", \
                  "8, 11");
        }
        cell_fall (delay_2x2) {
          values ("5, 8", \
                  "7, 9");
        }
      }
    }
  }
}
