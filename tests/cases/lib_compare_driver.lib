/* Hand-written case of lib_compare.py: a driving cell whose output transition is 12.5 ps plus 1 ps a fF
   (rise) from a 0 ps input slew */
library (driver_case) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  time_unit : "1ps";
  nom_voltage : 0.63;
  nom_temperature : 100;
  lu_table_template(slew_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 25");
    index_2 ("1, 9");
  }
  cell (OTHER_CASE) {
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        rise_transition (slew_load) {
          values ("40, 48", "42, 50");
        }
      }
    }
  }
  cell (DRV_CASE) {
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        rise_transition (slew_load) {
          values ("14, 22", "16, 24");
        }
        fall_transition (slew_load) {
          values ("12, 20", "14, 22");
        }
      }
    }
  }
}
