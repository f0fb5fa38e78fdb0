library (olr_func_fast) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.32;

  voltage_map("VDD", 1.32);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039108,0.0966,0.174,0.3294,0.51636,0.6408,1.263,2.502923");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039108,0.0966,0.174,0.3294,0.51636,0.6408,1.263,2.502923");
  }
  lu_table_template(template_7) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039108,0.0966,0.174,0.3294,0.51636,0.6408,1.263,2.502923");
    index_2("0,0.0186,0.039178,0.0966,0.174,0.3294,0.6408,1.263,2.507362");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.502923");
    index_2("0.001641,0.039,0.18,0.3");
  }
  lu_table_template(template_9) {
    variable_1 : total_output_net_capacitance;
    index_1("0.001641,0.0234,0.108,0.18,0.3");
  }
  lu_table_template(template_10) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.502923");
    index_2("0.001641,0.0234,0.18,0.3");
  }
  lu_table_template(template_11) {
    variable_1 : total_output_net_capacitance;
    index_1("0.001641,0.0234,0.0648,0.18,0.3");
  }
  lu_table_template(template_10_slow) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.503062");
    index_2("0.001641,0.0234,0.18,0.3");
  }
  lu_table_template(template_11_slow) {
    variable_1 : total_output_net_capacitance;
    index_1("0.001641,0.0234,0.039,0.108,0.18,0.3");
  }
  lu_table_template(template_8_slow) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.174,0.3294,0.6408,1.263,2.503062");
    index_2("0.001641,0.039,0.18,0.3");
  }
  lu_table_template(template_9_slow) {
    variable_1 : total_output_net_capacitance;
    index_1("0.001641,0.0234,0.039,0.18,0.3");
  }

  cell ("olr") {
    area : 2906304.598;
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
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.0513;
      rise_capacitance : 0.051304;
      rise_capacitance_range (0.051304, 0.051304);
      fall_capacitance : 0.050689;
      fall_capacitance_range (0.050689, 0.050689);
      max_transition : 2.50292;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("0.20547,0.2063,0.20722,0.26357,0.37269,0.59178,0.85591,1.06139,2.08881,4.13464");
        }
        fall_constraint(template_1) {
 values("0.16329,0.16964,0.17663,0.19645,0.31578,0.56088,0.85592,1.06141,2.08883,4.13466");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("2.94618");
        }
        fall_constraint(scalar) {
          values("2.94618");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("0.06468,0.07288,0.08193,0.10707,0.13097,0.1654,0.19509,0.21479,0.29053,0.40658");
        }
        cell_fall(template_2) {
 values("0.05434,0.06138,0.06914,0.09062,0.10792,0.13052,0.14671,0.15741,0.18614,0.20609");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("0.78214,0.78958,0.79779,0.82061,0.84285,0.87354,0.89944,0.91661,0.97743,1.05731");
        }
        cell_fall(template_2) {
 values("0.80802,0.81537,0.82348,0.84605,0.86907,0.90365,0.93303,0.95252,1.02296,1.1219");
        }
      }
      timing() {
        timing_sense : negative_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("0.06789,0.07708,0.08721,0.11504,0.14271,0.18323,0.21614,0.23776,0.30801,0.39171");
        }
        cell_fall(template_2) {
 values("0.05887,0.06846,0.07902,0.10804,0.13699,0.17875,0.21329,0.236,0.3136,0.42025");
        }
      }
      timing() {
        timing_sense : negative_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("0.06789,0.07708,0.08721,0.11504,0.14271,0.18323,0.21614,0.23776,0.30801,0.39171");
        }
        cell_fall(template_2) {
 values("0.05887,0.06846,0.07902,0.10804,0.13699,0.17875,0.21329,0.236,0.3136,0.42025");
        }
      }
    }
    pin("rec_ready") {
      direction : input;
      capacitance : 0.0035;
      rise_capacitance : 0.003450;
      rise_capacitance_range (0.003450, 0.003450);
      fall_capacitance : 0.003474;
      fall_capacitance_range (0.003474, 0.003474);
      max_transition : 2.50736;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_7) {
 values("0.29741,0.29001,0.28183,0.25901,0.23696,0.20633,0.16472,0.11032,0.04005",\
 "0.30522,0.29783,0.28965,0.26683,0.24477,0.21415,0.17254,0.11814,0.04787",\
 "0.31385,0.30645,0.29827,0.27545,0.2534,0.22277,0.18116,0.12676,0.05649",\
 "0.33781,0.33041,0.32223,0.29941,0.27736,0.24673,0.20512,0.15072,0.08045",\
 "0.36116,0.35377,0.34559,0.32276,0.30071,0.27009,0.22848,0.17408,0.10381",\
 "0.39338,0.38599,0.37781,0.35499,0.33293,0.30231,0.2607,0.2063,0.13603",\
 "0.42058,0.41319,0.40501,0.38219,0.36013,0.32951,0.2879,0.2335,0.16323",\
 "0.43861,0.43122,0.42304,0.40021,0.37816,0.34754,0.30593,0.25153,0.18126",\
 "0.50247,0.49507,0.48689,0.46407,0.44202,0.41139,0.36978,0.31538,0.24511",\
 "0.58634,0.57895,0.57077,0.54795,0.52589,0.49527,0.45366,0.39926,0.32899");
        }
        fall_constraint(template_7) {
 values("0.28438,0.27572,0.26615,0.23942,0.21186,0.16881,0.10813,0.02061,-0.0996",\
 "0.2922,0.28354,0.27396,0.24724,0.21968,0.17663,0.11595,0.02843,-0.09178",\
 "0.30082,0.29216,0.28258,0.25586,0.2283,0.18525,0.12457,0.03705,-0.08316",\
 "0.32478,0.31612,0.30655,0.27982,0.25226,0.20921,0.14853,0.06101,-0.0592",\
 "0.34813,0.33948,0.3299,0.30318,0.27561,0.23256,0.17189,0.08436,-0.03585",\
 "0.38036,0.3717,0.36212,0.3354,0.30784,0.26479,0.20411,0.11659,-0.00363",\
 "0.40755,0.3989,0.38932,0.3626,0.33503,0.29198,0.23131,0.14378,0.02357",\
 "0.42558,0.41693,0.40735,0.38063,0.35306,0.31001,0.24934,0.16181,0.0416",\
 "0.48944,0.48078,0.47121,0.44448,0.41692,0.37387,0.31319,0.22567,0.10546",\
 "0.57332,0.56466,0.55508,0.52836,0.50079,0.45775,0.39707,0.30955,0.18933");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_7) {
 values("0.48187,0.49004,0.49908,0.52431,0.54868,0.58253,0.62852,0.68864,0.76628",\
 "0.4748,0.48297,0.49201,0.51723,0.54161,0.57546,0.62144,0.68156,0.75921",\
 "0.467,0.47517,0.48421,0.50943,0.53381,0.56766,0.61364,0.67376,0.75141",\
 "0.44532,0.45349,0.46253,0.48775,0.51213,0.54598,0.59196,0.65208,0.72973",\
 "0.42419,0.43236,0.4414,0.46663,0.491,0.52485,0.57084,0.63095,0.7086",\
 "0.39503,0.4032,0.41224,0.43747,0.46185,0.49569,0.54168,0.6018,0.67945",\
 "0.37043,0.3786,0.38764,0.41286,0.43724,0.47109,0.51707,0.57719,0.65484",\
 "0.35411,0.36229,0.37133,0.39655,0.42093,0.45477,0.50076,0.56088,0.63853",\
 "0.29634,0.30451,0.31355,0.33877,0.36315,0.397,0.44299,0.5031,0.58075",\
 "0.22045,0.22862,0.23766,0.26289,0.28726,0.32111,0.3671,0.42722,0.50486");
        }
        fall_constraint(template_7) {
 values("0.44943,0.459,0.46959,0.49912,0.52959,0.57717,0.64424,0.74099,0.87388",\
 "0.44236,0.45193,0.46251,0.49205,0.52252,0.57009,0.63717,0.73391,0.8668",\
 "0.43456,0.44413,0.45471,0.48425,0.51472,0.5623,0.62937,0.72611,0.859",\
 "0.41288,0.42245,0.43303,0.46257,0.49304,0.54062,0.60769,0.70444,0.83732",\
 "0.39175,0.40132,0.4119,0.44144,0.47191,0.51949,0.58656,0.68331,0.8162",\
 "0.36259,0.37216,0.38275,0.41228,0.44275,0.49033,0.5574,0.65415,0.78704",\
 "0.33799,0.34756,0.35814,0.38768,0.41815,0.46573,0.5328,0.62955,0.76243",\
 "0.32168,0.33124,0.34183,0.37137,0.40183,0.44941,0.51648,0.61323,0.74612",\
 "0.2639,0.27347,0.28405,0.31359,0.34406,0.39164,0.45871,0.55546,0.68835",\
 "0.18801,0.19758,0.20817,0.2377,0.26817,0.31575,0.38282,0.47957,0.61246");
        }
      }
    }
    pin("rec_valid") {
      direction : output;
      capacitance : 0.0016;
      rise_capacitance : 0.001641;
      rise_capacitance_range (0.001641, 0.001641);
      fall_capacitance : 0.001641;
      fall_capacitance_range (0.001641, 0.001641);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_8) {
 values("0.99916,1.06816,1.31853,1.53159",\
 "1.03763,1.10664,1.35701,1.57007",\
 "1.05987,1.12888,1.37925,1.59231",\
 "1.09056,1.15957,1.40994,1.623",\
 "1.13364,1.20264,1.45301,1.66607",\
 "1.19445,1.26346,1.51383,1.72689",\
 "1.27434,1.34334,1.59371,1.80677");
        }
        rise_transition(template_9) {
 values("0.01157,0.06528,0.28328,0.46905,0.77863");
        }
        cell_fall(template_10) {
 values("0.98043,1.01649,1.25025,1.42889",\
 "1.01891,1.05497,1.28873,1.46736",\
 "1.04115,1.07721,1.31097,1.4896",\
 "1.07184,1.1079,1.34166,1.52029",\
 "1.11491,1.15097,1.38473,1.56336",\
 "1.17573,1.21178,1.44555,1.62418",\
 "1.25561,1.29167,1.52543,1.70406");
        }
        fall_transition(template_11) {
 values("0.01063,0.05345,0.13923,0.37867,0.62826");
        }
      }
      /* Late clock-to-output of the slow corner */
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_8_slow) {
 values("2.28702,2.45461,3.06763,3.58917",\
 "2.37389,2.54148,3.1545,3.67604",\
 "2.43433,2.60192,3.21494,3.73648",\
 "2.52209,2.68968,3.3027,3.82423",\
 "2.64378,2.81136,3.42438,3.94592",\
 "2.80749,2.97507,3.5881,4.10963");
        }
        rise_transition(template_9_slow) {
 values("0.02749,0.15725,0.25364,1.12776,1.87267");
        }
        cell_fall(template_10_slow) {
 values("2.23005,2.31786,2.89758,3.3412",\
 "2.28054,2.36835,2.94808,3.3917",\
 "2.31692,2.40472,2.98445,3.42807",\
 "2.37736,2.46516,3.04489,3.48851",\
 "2.46511,2.55292,3.13265,3.57627",\
 "2.5868,2.67461,3.25434,3.69796",\
 "2.75051,2.83832,3.41805,3.86167");
        }
        fall_transition(template_11_slow) {
 values("0.02599,0.12935,0.20724,0.55393,0.91595,1.51947");
        }
      }
    }
  }
}
