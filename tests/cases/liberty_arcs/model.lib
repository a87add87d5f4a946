/* fast-corner model of the base revision cut to two pins: cmd_ready has the slow model's arcs, and the hold fall_constraint of cmd_valid is 5 ps high */
library (murdochite_sgs_fast) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  voltage_map("VDD", 0.77);
  voltage_map("VSS", 0.00);
  lu_table_template(template_87) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.241");
    index_2("0,5,10,20,40,80,160,319.864");
  }
  lu_table_template(slow_template_87) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.366");
    index_2("1.3683,11.52,46.08,92.16");
  }
  lu_table_template(slow_template_88) {
    variable_1 : total_output_net_capacitance;
    index_1("1.3683,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(slow_template_89) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.366");
    index_2("1.3683,5.76,46.08,92.16");
  }
  cell ("murdochite_sgs") {
    area : 24091.948;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("cmd_valid") {
      direction : input;
      capacitance : 0.7080;
      rise_capacitance : 0.707991;
      rise_capacitance_range (0.569949, 0.707991);
      fall_capacitance : 0.707514;
      fall_capacitance_range (0.564760, 0.707514);
      max_transition : 319.86395;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_87) {
 values("115.47,114.05,112.63,109.58,104.44,97.47,88.61,77.68",\
 "116.76,115.35,113.92,110.87,105.73,98.76,89.9,78.97",\
 "118.02,116.6,115.18,112.13,106.99,100.02,91.16,80.23",\
 "120.1,118.68,117.26,114.2,109.06,102.09,93.23,82.3",\
 "122.81,121.39,119.97,116.91,111.77,104.8,95.94,85.01",\
 "126.42,125,123.58,120.53,115.39,108.41,99.55,88.62",\
 "130.56,129.14,127.72,124.67,119.53,112.56,103.7,92.77",\
 "134.53,133.11,131.69,128.64,123.5,116.53,107.67,96.74");
        }
        fall_constraint(template_87) {
 values("112.76,111.37,109.97,106.64,100.49,91.61,79.17,61.66",\
 "114.05,112.66,111.26,107.94,101.78,92.9,80.46,62.95",\
 "115.3,113.91,112.52,109.19,103.04,94.16,81.72,64.2",\
 "117.38,115.99,114.59,111.27,105.11,96.23,83.79,66.28",\
 "120.09,118.7,117.3,113.98,107.82,98.94,86.5,68.99",\
 "123.7,122.31,120.92,117.59,111.44,102.56,90.12,72.6",\
 "127.84,126.45,125.06,121.73,115.58,106.7,94.26,76.74",\
 "131.82,130.43,129.03,125.7,119.55,110.67,98.23,80.72");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_87) {
 values("-28.39,-26.82,-25.24,-21.87,-16.19,-8.48,1.33,13.44",\
 "-29.56,-27.99,-26.41,-23.04,-17.36,-9.65,0.16,12.27",\
 "-30.7,-29.13,-27.55,-24.19,-18.51,-10.79,-0.99,11.13",\
 "-32.59,-31.02,-29.44,-26.08,-20.4,-12.68,-2.87,9.24",\
 "-35.05,-33.48,-31.9,-28.54,-22.86,-15.14,-5.33,6.78",\
 "-38.33,-36.75,-35.17,-31.81,-26.13,-18.41,-8.61,3.51",\
 "-42.08,-40.51,-38.93,-35.57,-29.89,-22.17,-12.37,-0.25",\
 "-45.65,-44.08,-42.5,-39.14,-33.46,-25.74,-15.94,-3.82");
        }
        fall_constraint(template_87) {
 values("-6.31,-4.77,-3.23,0.45,7.25,17.08,30.84,50.22",\
 "-7.48,-5.94,-4.4,-0.72,6.08,15.91,29.67,49.05",\
 "-8.63,-7.09,-5.54,-1.87,4.93,14.76,28.53,47.91",\
 "-10.52,-8.98,-7.43,-3.75,3.05,12.87,26.64,46.02",\
 "-12.98,-11.44,-9.89,-6.21,0.59,10.41,24.18,43.56",\
 "-16.25,-14.71,-13.16,-9.49,-2.69,7.14,20.9,40.29",\
 "-20.01,-18.47,-16.92,-13.25,-6.45,3.38,17.15,36.53",\
 "-23.58,-22.04,-20.49,-16.82,-10.02,-0.19,13.57,32.96");
        }
      }
    }
    pin("cmd_ready") {
      direction : output;
      capacitance : 1.3683;
      rise_capacitance : 1.368325;
      rise_capacitance_range (1.368325, 1.368325);
      fall_capacitance : 1.368325;
      fall_capacitance_range (1.368325, 1.368325);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(slow_template_87) {
 values("494.54,522.41,613.37,734.43",\
 "505.5,533.37,624.33,745.39",\
 "512.2,540.07,631.03,752.09",\
 "521.01,548.88,639.84,760.9",\
 "531.69,559.56,650.52,771.58");
        }
        rise_transition(slow_template_88) {
 values("13.89,22.47,39.67,75.05,146.72,290.66,578.91");
        }
        cell_fall(slow_template_89) {
 values("492.33,502.98,584.36,676.55",\
 "503.29,513.94,595.32,687.5",\
 "510,520.64,602.02,694.21",\
 "518.81,529.45,610.83,703.02",\
 "529.48,540.13,621.51,713.7");
        }
        fall_transition(slow_template_88) {
 values("12.32,18.63,31.01,56.52,108.71,214.22,426");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(slow_template_87) {
 values("643.11,671.01,761.96,883.03",\
 "654.05,681.95,772.9,893.96",\
 "660.74,688.65,779.6,900.66",\
 "669.56,697.46,788.42,909.48",\
 "680.25,708.15,799.11,920.17");
        }
        rise_transition(slow_template_88) {
 values("14.1,22.62,39.75,75.09,146.74,290.66,578.91");
        }
        cell_fall(slow_template_89) {
 values("662.16,672.86,754.18,846.35",\
 "673.1,683.8,765.12,857.29",\
 "679.8,690.5,771.82,863.99",\
 "688.61,699.31,780.63,872.8",\
 "699.31,710,791.33,883.49");
        }
        fall_transition(slow_template_88) {
 values("12.9,19.04,31.28,56.68,108.74,214.24,426.03");
        }
      }
    }
  }
}
