/* Hand-written case of lib_compare.py in the format of write_timing_model */
library (adp_case) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  nom_voltage : 0.63;
  nom_temperature : 100;
  voltage_unit : "1V";

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,10,40,160,320");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,40,160,320");
    index_2("0,10,40,160,319.72");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,40,160,320");
    index_2("0,10,40,160,319.72");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,80,320");
    index_2("0.18,2.88,11.52,46.08");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.18,2.88,11.52,46.08");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,80,320");
    index_2("0.18,2.88,11.52,46.08");
  }
  lu_table_template(template_7) {
    variable_1 : total_output_net_capacitance;
    index_1("0.18,2.88,11.52,46.08");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,40,160,320");
    index_2("0,10,40,160,319.87");
  }
  lu_table_template(template_9) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,40,160,320");
    index_2("0,10,40,160,319.87");
  }
  lu_table_template(template_10) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,40,160,320");
    index_2("0,10,40,160,319.69");
  }
  lu_table_template(template_11) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,40,160,320");
    index_2("0,10,40,160,319.69");
  }
  lu_table_template(template_12) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,40,160,320");
    index_2("0,10,40,160,318.19");
  }
  lu_table_template(template_13) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,40,160,320");
    index_2("0,10,40,160,318.19");
  }
  lu_table_template(template_14) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,80,320");
    index_2("0.18,2.88,11.52,46.08");
  }
  lu_table_template(template_15) {
    variable_1 : total_output_net_capacitance;
    index_1("0.18,2.88,11.52,46.08");
  }
  lu_table_template(template_16) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,80,320");
    index_2("0.18,2.88,11.52,46.08");
  }
  lu_table_template(template_17) {
    variable_1 : total_output_net_capacitance;
    index_1("0.18,2.88,11.52,46.08");
  }
  type ("est_in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("adp") {
    area : 120.000;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 6.0573;
      rise_capacitance : 6.055769;
      fall_capacitance : 6.057289;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("54.89,54.99,55.29,56.49,58.09");
        }
        fall_constraint(template_1) {
 values("65.98,66.48,67.98,73.98,81.98");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("575.53320");
        }
        fall_constraint(scalar) {
          values("575.53320");
        }
      }
    }
    pin("apb_pclk") {
      direction : input;
      clock : true;
      capacitance : 6.0101;
    }
    pin("apb_pwrite") {
      direction : input;
      capacitance : 1.1590;
      rise_capacitance : 1.159000;
      fall_capacitance : 1.158250;
      max_transition : 320.00000;
      timing() {
        related_pin : "apb_pclk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("20,19.3,17.2,8.8,-2.38",\
 "20.9,20.2,18.1,9.7,-1.48",\
 "23.6,22.9,20.8,12.4,1.22",\
 "34.4,33.7,31.6,23.2,12.02",\
 "48.8,48.1,46,37.6,26.42");
        }
        fall_constraint(template_2) {
 values("17,16.3,14.2,5.8,-5.38",\
 "17.9,17.2,15.1,6.7,-4.48",\
 "20.6,19.9,17.8,9.4,-1.78",\
 "31.4,30.7,28.6,20.2,9.02",\
 "45.8,45.1,43,34.6,23.42");
        }
      }
      timing() {
        related_pin : "apb_pclk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-10,-8.9,-5.6,7.6,25.17",\
 "-10.8,-9.7,-6.4,6.8,24.37",\
 "-13.2,-12.1,-8.8,4.4,21.97",\
 "-22.8,-21.7,-18.4,-5.2,12.37",\
 "-35.6,-34.5,-31.2,-18,-0.43");
        }
        fall_constraint(template_3) {
 values("-5,-3.9,-0.6,12.6,30.17",\
 "-5.8,-4.7,-1.4,11.8,29.37",\
 "-8.2,-7.1,-3.8,9.4,26.97",\
 "-17.8,-16.7,-13.4,-0.2,17.37",\
 "-30.6,-29.5,-26.2,-13,4.57");
        }
      }
    }
    pin("apb_pready") {
      direction : output;
      capacitance : 0.1791;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "apb_pclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("269.87,279.52,308.53,421.84",\
 "275.87,285.64,314.99,429.68",\
 "293.89,303.98,334.37,453.21",\
 "365.98,377.37,411.9,547.33");
        }
        rise_transition(template_5) {
 values("13.99,36.15,103.49,367.78");
        }
        cell_fall(template_4) {
 values("277.87,287.52,316.53,429.84",\
 "283.87,293.64,322.99,437.68",\
 "301.89,311.98,342.37,461.21",\
 "373.98,385.37,419.9,555.33");
        }
        fall_transition(template_5) {
 values("12.99,35.15,102.49,366.78");
        }
      }
      timing() {
        related_pin : "apb_pclk";
        timing_type : rising_edge;
        cell_rise(template_6) {
 values("284.87,294.52,323.53,436.84",\
 "290.87,300.64,329.99,444.68",\
 "308.89,318.98,349.37,468.21",\
 "380.98,392.37,426.9,562.33");
        }
        rise_transition(template_7) {
 values("13.99,36.15,103.49,367.78");
        }
        cell_fall(template_6) {
 values("292.87,302.52,331.53,444.84",\
 "298.87,308.64,337.99,452.68",\
 "316.89,326.98,357.37,476.21",\
 "388.98,400.37,434.9,570.33");
        }
        fall_transition(template_7) {
 values("12.99,35.15,102.49,366.78");
        }
      }
    }
    pin("est_in_valid") {
      direction : input;
      capacitance : 2.5012;
      rise_capacitance : 2.501200;
      fall_capacitance : 2.500450;
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_8) {
 values("112.78,112.08,109.98,101.58,90.39",\
 "113.68,112.98,110.88,102.48,91.29",\
 "116.38,115.68,113.58,105.18,93.99",\
 "127.18,126.48,124.38,115.98,104.79",\
 "141.58,140.88,138.78,130.38,119.19");
        }
        fall_constraint(template_8) {
 values("109.78,109.08,106.98,98.58,87.39",\
 "110.68,109.98,107.88,99.48,88.29",\
 "113.38,112.68,110.58,102.18,90.99",\
 "124.18,123.48,121.38,112.98,101.79",\
 "138.58,137.88,135.78,127.38,116.19");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_9) {
 values("30,28.8,25.28,12.08,-3.27",\
 "30.5,29.32,25.82,12.74,-2.45",\
 "32,30.84,27.44,14.72,0.01",\
 "38,36.96,33.92,22.64,9.85",\
 "46,45.12,42.56,33.2,22.97");
        }
        fall_constraint(template_9) {
 values("34,32.8,29.28,16.08,0.73",\
 "34.5,33.31,29.82,16.74,1.55",\
 "36,34.84,31.44,18.72,4.01",\
 "42,40.96,37.92,26.64,13.85",\
 "50,49.12,46.56,37.2,26.97");
        }
      }
    }
    bus("est_in_data") {
      bus_type : est_in_data;
      direction : input;
      capacitance : 0.0000;
    pin("est_in_data[1]") {
      direction : input;
      capacitance : 2.7847;
      rise_capacitance : 2.784700;
      fall_capacitance : 2.783950;
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_10) {
 values("116.82,116.12,114.02,105.62,94.44",\
 "117.72,117.02,114.92,106.52,95.34",\
 "120.42,119.72,117.62,109.22,98.04",\
 "131.22,130.52,128.42,120.02,108.84",\
 "145.62,144.92,142.82,134.42,123.24");
        }
        fall_constraint(template_10) {
 values("113.82,113.12,111.02,102.62,91.44",\
 "114.72,114.02,111.92,103.52,92.34",\
 "117.42,116.72,114.62,106.22,95.04",\
 "128.22,127.52,125.42,117.02,105.84",\
 "142.62,141.92,139.82,131.42,120.24");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_11) {
 values("-58.41,-57.31,-54.01,-40.81,-23.24",\
 "-59.21,-58.11,-54.81,-41.61,-24.04",\
 "-61.61,-60.51,-57.21,-44.01,-26.44",\
 "-71.21,-70.11,-66.81,-53.61,-36.04",\
 "-84.01,-82.91,-79.61,-66.41,-48.84");
        }
        fall_constraint(template_11) {
 values("-53.41,-52.31,-49.01,-35.81,-18.24",\
 "-54.21,-53.11,-49.81,-36.61,-19.04",\
 "-56.61,-55.51,-52.21,-39.01,-21.44",\
 "-66.21,-65.11,-61.81,-48.61,-31.04",\
 "-79.01,-77.91,-74.61,-61.41,-43.84");
        }
      }
    }
    pin("est_in_data[0]") {
      direction : input;
      capacitance : 3.0366;
      rise_capacitance : 3.036600;
      fall_capacitance : 3.035850;
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_12) {
 values("110.27,109.57,107.47,99.07,88",\
 "111.17,110.47,108.37,99.97,88.9",\
 "113.87,113.17,111.07,102.67,91.6",\
 "124.67,123.97,121.87,113.47,102.4",\
 "139.07,138.37,136.27,127.87,116.8");
        }
        fall_constraint(template_12) {
 values("107.27,106.57,104.47,96.07,85",\
 "108.17,107.47,105.37,96.97,85.9",\
 "110.87,110.17,108.07,99.67,88.6",\
 "121.67,120.97,118.87,110.47,99.4",\
 "136.07,135.37,133.27,124.87,113.8");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_13) {
 values("-55.13,-54.03,-50.73,-37.53,-20.13",\
 "-55.93,-54.83,-51.53,-38.33,-20.93",\
 "-58.34,-57.23,-53.94,-40.73,-23.33",\
 "-67.94,-66.84,-63.54,-50.34,-32.93",\
 "-80.73,-79.64,-76.33,-63.13,-45.73");
        }
        fall_constraint(template_13) {
 values("-50.13,-49.03,-45.73,-32.53,-15.13",\
 "-50.93,-49.83,-46.53,-33.33,-15.93",\
 "-53.34,-52.23,-48.94,-35.73,-18.33",\
 "-62.94,-61.84,-58.54,-45.34,-27.93",\
 "-75.73,-74.64,-71.33,-58.13,-40.73");
        }
      }
    }
    }
    pin("pred_out_valid") {
      direction : output;
      capacitance : 0.1791;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_14) {
 values("232.32,241.97,270.98,384.29",\
 "238.32,248.09,277.44,392.13",\
 "256.34,266.43,296.82,415.66",\
 "328.43,339.82,374.35,509.78");
        }
        rise_transition(template_15) {
 values("13.99,36.15,103.49,367.78");
        }
        cell_fall(template_14) {
 values("240.32,249.97,278.98,392.29",\
 "246.32,256.09,285.44,400.13",\
 "264.34,274.43,304.82,423.66",\
 "336.43,347.82,382.35,517.78");
        }
        fall_transition(template_15) {
 values("12.99,35.15,102.49,366.78");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_16) {
 values("247.32,256.97,285.98,399.29",\
 "253.32,263.09,292.44,407.13",\
 "271.34,281.43,311.82,430.66",\
 "343.43,354.82,389.35,524.78");
        }
        rise_transition(template_17) {
 values("13.99,36.15,103.49,367.78");
        }
        cell_fall(template_16) {
 values("255.32,264.97,293.98,407.29",\
 "261.32,271.09,300.44,415.13",\
 "279.34,289.43,319.82,438.66",\
 "351.43,362.82,397.35,532.78");
        }
        fall_transition(template_17) {
 values("12.99,35.15,102.49,366.78");
        }
      }
    }
  }
}
