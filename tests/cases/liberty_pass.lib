/* Case for scripts/compare_liberty.py: five pins of the slow model of tme */
library (tme_ss) {
  comment : "pins ahb_hready, ahb_hreadyout, fab_clk, scan_en and scan_out[23] of the SS model";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  define (behind_joint_inputs, pin, boolean);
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,313.381");
    index_2("0,5,10,20,40,80,160,319.895");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,313.381");
    index_2("0.5523,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_2639_shift) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,313.381");
    index_2("2.3739,5.76,46.08,92.16");
  }
  lu_table_template(template_2640_shift) {
    variable_1 : total_output_net_capacitance;
    index_1("2.3739,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_2641_shift) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,313.381");
    index_2("2.3739,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_29) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,313.381");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5523,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_30) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,313.381");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,313.381");
    index_2("0.5523,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5523,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,313.381");
    index_2("0.5523,5.76,46.08,92.16");
  }
  lu_table_template(template_7) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5523,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  cell ("tme") {
    area : 20959.291;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("ahb_hready") {
      direction : input;
      capacitance : 0.7000;
      rise_capacitance : 0.699962;
      rise_capacitance_range (0.616641, 0.699962);
      fall_capacitance : 0.699568;
      fall_capacitance_range (0.612476, 0.699568);
      max_transition : 319.89542;
      timing() {
        related_pin : "fab_clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("3.8,2.1,0.4,-3.01,-9.45,-18.47,-31.42,-48.85",\
 "5.36,3.66,1.96,-1.45,-7.89,-16.91,-29.86,-47.28",\
 "6.83,5.13,3.43,0.02,-6.42,-15.45,-28.39,-45.82",\
 "9.33,7.63,5.93,2.53,-3.92,-12.94,-25.89,-43.31",\
 "13.38,11.68,9.98,6.58,0.13,-8.89,-21.84,-39.26",\
 "19,17.3,15.6,12.2,5.75,-3.27,-16.22,-33.64",\
 "26.46,24.76,23.06,19.65,13.21,4.19,-8.76,-26.18",\
 "35.58,33.88,32.19,28.78,22.33,13.31,0.36,-17.06");
        }
        fall_constraint(template_1) {
 values("52.22,50.6,48.98,45.69,38.96,28.69,15.06,-2.53",\
 "53.78,52.16,50.54,47.25,40.52,30.25,16.62,-0.97",\
 "55.25,53.63,52.01,48.71,41.99,31.72,18.09,0.49",\
 "57.75,56.13,54.51,51.22,44.5,34.22,20.59,3",\
 "61.8,60.18,58.56,55.27,48.54,38.27,24.64,7.05",\
 "67.42,65.8,64.18,60.89,54.17,43.89,30.26,12.67",\
 "74.88,73.26,71.64,68.35,61.62,51.35,37.72,20.13",\
 "84,82.39,80.77,77.47,70.75,60.47,46.84,29.25");
        }
      }
      timing() {
        related_pin : "fab_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("382.24,384.15,386.07,389.78,396.9,406.91,421.26,440.74",\
 "380.81,382.73,384.64,388.36,395.47,405.48,419.84,439.31",\
 "379.48,381.39,383.31,387.02,394.14,404.15,418.5,437.98",\
 "377.16,379.08,380.99,384.71,391.82,401.83,416.19,435.66",\
 "373.45,375.36,377.28,381,388.11,398.12,412.48,431.95",\
 "368.33,370.25,372.16,375.88,383,393,407.36,426.84",\
 "361.58,363.5,365.41,369.13,376.24,386.25,400.61,420.08",\
 "353.36,355.28,357.19,360.91,368.02,378.03,392.39,411.86");
        }
        fall_constraint(template_1) {
 values("379.76,381.57,383.38,387.01,394.42,405.87,420.98,440.61",\
 "378.33,380.14,381.95,385.59,392.99,404.45,419.56,439.19",\
 "377,378.81,380.62,384.25,391.66,403.11,418.22,437.85",\
 "374.68,376.49,378.3,381.94,389.34,400.8,415.9,435.53",\
 "370.97,372.78,374.59,378.22,385.63,397.09,412.19,431.82",\
 "365.85,367.66,369.47,373.11,380.52,391.97,407.08,426.71",\
 "359.1,360.91,362.72,366.36,373.76,385.22,400.32,419.95",\
 "350.88,352.69,354.5,358.14,365.54,377,392.1,411.73");
        }
      }
    }
    pin("ahb_hreadyout") {
      direction : output;
      behind_joint_inputs : true;
      capacitance : 0.5523;
      rise_capacitance : 0.552337;
      rise_capacitance_range (0.552337, 0.552337);
      fall_capacitance : 0.552337;
      fall_capacitance_range (0.552337, 0.552337);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "fab_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("342.93,351.71,380.56,493.31,643.53",\
 "348.28,357.06,385.91,498.66,648.88",\
 "352.18,360.96,389.82,502.56,652.79",\
 "357.57,366.35,395.2,507.95,658.17",\
 "364.68,373.46,402.31,515.06,665.28",\
 "373.33,382.11,410.96,523.71,673.93");
        }
        rise_transition(template_3) {
 values("10.47,26.84,48.17,91.42,354.51,705.79");
        }
        cell_fall(template_4) {
 values("337.17,344.83,352.89,396.29,453.23,566.88",\
 "342.51,350.17,358.24,401.64,458.58,572.22",\
 "346.42,354.08,362.15,405.55,462.48,576.13",\
 "351.8,359.46,367.53,410.93,467.87,581.52",\
 "358.91,366.57,374.64,418.04,474.98,588.63",\
 "367.56,375.23,383.29,426.69,483.63,597.28");
        }
        fall_transition(template_5) {
 values("10.49,14.86,37.32,68.14,131.08,257.85,512.31");
        }
      }
      timing() {
        related_pin : "fab_clk";
        timing_type : rising_edge;
        cell_rise(template_6) {
 values("536.92,555.47,687.33,837.52",\
 "542.19,560.74,692.6,842.79",\
 "546.05,564.59,696.46,846.65",\
 "551.4,569.95,701.81,852",\
 "558.51,577.05,708.91,859.1",\
 "567.19,585.74,717.6,867.79");
        }
        rise_transition(template_7) {
 values("10.59,16.72,26.98,48.29,91.56,179.14,354.62,705.93");
        }
        cell_fall(template_2) {
 values("524.12,531.78,554.62,640.21,753.86",\
 "529.39,537.05,559.89,645.48,759.13",\
 "533.25,540.91,563.75,649.34,762.99",\
 "538.6,546.26,569.1,654.69,768.34",\
 "545.7,553.36,576.2,661.79,775.44",\
 "554.39,562.05,584.89,670.48,784.13");
        }
        fall_transition(template_5) {
 values("10.54,14.91,37.37,68.18,131.12,257.9,512.35");
        }
      }
    }
    pin("fab_clk") {
      direction : input;
      clock : true;
      capacitance : 7.3392;
      rise_capacitance : 7.336444;
      rise_capacitance_range (6.804274, 7.336444);
      fall_capacitance : 7.339155;
      fall_capacitance_range (6.769245, 7.339155);
      max_transition : 313.38147;
      timing() {
        related_pin : "fab_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_29) {
 values("84.59,84.68,84.7,84.5,83.86,82.61,80.02,74.56");
        }
        fall_constraint(template_29) {
 values("90.89,91.08,91.34,91.98,93.36,95.76,100.03,107.73");
        }
      }
      timing() {
        related_pin : "fab_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("907.96423");
        }
        fall_constraint(scalar) {
          values("907.96423");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_30) {
 values("125.8,127.31,128.71,131.16,135.08,140.49,147.65,156.06");
        }
        cell_fall(template_30) {
 values("124.18,125.73,127.25,130.11,135.06,142.32,152.96,167.95");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_30) {
 values("141.94,143.43,144.82,147.21,151.07,156.42,163.52,172.21");
        }
        cell_fall(template_30) {
 values("155.39,156.93,158.45,161.26,166.11,173.27,183.77,198.93");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 11.7118;
      rise_capacitance : 11.705147;
      rise_capacitance_range (10.982426, 11.705147);
      fall_capacitance : 11.711800;
      fall_capacitance_range (10.934641, 11.711800);
      max_transition : 301.07043;
    }
    pin("scan_out[23]") {
      direction : output;
      capacitance : 2.3739;
      rise_capacitance : 2.373918;
      rise_capacitance_range (2.373918, 2.373918);
      fall_capacitance : 2.373918;
      fall_capacitance_range (2.373918, 2.373918);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "fab_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2639_shift) {
 values("250.71,262.9,398.31,552.42",\
 "256.06,268.24,403.65,557.77",\
 "259.96,272.15,407.56,561.67",\
 "265.35,277.53,412.94,567.06",\
 "272.46,284.64,420.05,574.17",\
 "281.11,293.3,428.71,582.82");
        }
        rise_transition(template_2640_shift) {
 values("23.94,27.51,49.27,94.02,184.35,365.54,728.35");
        }
        cell_fall(template_2641_shift) {
 values("257.41,267.53,282.69,370.29,486.6",\
 "262.76,272.87,288.03,375.63,491.94",\
 "266.67,276.78,291.94,379.54,495.85",\
 "272.05,282.16,297.32,384.92,501.23",\
 "279.16,289.27,304.43,392.03,508.34",\
 "287.81,297.92,313.09,400.68,516.99");
        }
        fall_transition(template_2640_shift) {
 values("20.32,22.84,38.52,71.01,137.19,270.54,538.18");
        }
      }
      timing() {
        related_pin : "fab_clk";
        timing_type : rising_edge;
        cell_rise(template_2639_shift) {
 values("262.38,274.57,409.96,564.08",\
 "267.65,279.84,415.23,569.35",\
 "271.5,283.7,419.09,573.2",\
 "276.86,289.05,424.44,578.56",\
 "283.96,296.15,431.55,585.66",\
 "292.65,304.84,440.24,594.35");
        }
        rise_transition(template_2640_shift) {
 values("24.03,27.59,49.3,94.04,184.36,365.54,728.35");
        }
        cell_fall(template_2641_shift) {
 values("268.89,279,294.14,381.71,498.02",\
 "274.16,284.27,299.41,386.98,503.29",\
 "278.01,288.12,303.26,390.84,507.15",\
 "283.37,293.48,308.62,396.19,512.5",\
 "290.47,300.58,315.72,403.29,519.6",\
 "299.16,309.27,324.41,411.98,528.29");
        }
        fall_transition(template_2640_shift) {
 values("20.37,22.89,38.54,71.02,137.2,270.55,538.18");
        }
      }
    }
  }
}
