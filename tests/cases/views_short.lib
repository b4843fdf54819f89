library (rxquad_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.174");
    index_2("0.0017816,0.0234");
  }
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.174");
    index_2("0,0.174");
  }
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,0.174");
  }
  type ("aligned_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("rx_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("rxquad") {
    area : 973318.036;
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
    pin("clk_sample") {
      direction : input;
      clock : true;
      capacitance : 0.0632;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("0.59849,0.66792");
        }
        cell_fall(tree) {
          values("0.61508,0.68167");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("0.70984,0.78062");
        }
        cell_fall(tree) {
          values("0.68918,0.75582");
        }
      }
    }
    bus("aligned_data") {
      bus_type : aligned_data;
      direction : output;
      pin("aligned_data[1]") {
        direction : output;
        capacitance : 0.0006;
        timing() {
          related_pin : "clk_sample";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay) {
            values("1.32997,1.43795",\
                   "1.40072,1.50871");
          }
          cell_fall(delay) {
            values("1.29717,1.3931",\
                   "1.36792,1.46386");
          }
        }
        timing() {
          related_pin : "clk_sample";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("1.33101,1.439",\
                   "1.40177,1.50975");
          }
          cell_fall(delay) {
            values("1.29846,1.39439",\
                   "1.36922,1.46515");
          }
        }
      }
      pin("aligned_data[0]") {
        direction : output;
        capacitance : 0.0006;
        timing() {
          related_pin : "clk_sample";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay) {
            values("1.32997,1.43795",\
                   "1.40072,1.50871");
          }
          cell_fall(delay) {
            values("1.29717,1.3931",\
                   "1.36792,1.46386");
          }
        }
        timing() {
          related_pin : "clk_sample";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("1.33101,1.439",\
                   "1.40177,1.50975");
          }
          cell_fall(delay) {
            values("1.29846,1.39439",\
                   "1.36922,1.46515");
          }
        }
      }
    }
    bus("rx_data") {
      bus_type : rx_data;
      direction : input;
      pin("rx_data[1]") {
        direction : input;
        capacitance : 0.0024;
        timing() {
          related_pin : "clk_sample";
          timing_type : hold_rising;
          rise_constraint(constraint) {
            values("-0.15285,-0.24324",\
                   "-0.07822,-0.16862");
          }
          fall_constraint(constraint) {
            values("-0.1698,-0.26293",\
                   "-0.09517,-0.18831");
          }
        }
        timing() {
          related_pin : "clk_sample";
          timing_type : setup_rising;
          rise_constraint(constraint) {
            values("0.35669,0.4566",\
                   "0.28918,0.38908");
          }
          fall_constraint(constraint) {
            values("0.4061,0.50903",\
                   "0.33858,0.44151");
          }
        }
      }
      pin("rx_data[0]") {
        direction : input;
        capacitance : 0.0024;
        timing() {
          related_pin : "clk_sample";
          timing_type : hold_rising;
          rise_constraint(constraint) {
            values("-0.15285,-0.24324",\
                   "-0.07822,-0.16862");
          }
          fall_constraint(constraint) {
            values("-0.1698,-0.26293",\
                   "-0.09517,-0.18831");
          }
        }
        timing() {
          related_pin : "clk_sample";
          timing_type : setup_rising;
          rise_constraint(constraint) {
            values("0.35669,0.4566",\
                   "0.28918,0.38908");
          }
          fall_constraint(constraint) {
            values("0.4061,0.50903",\
                   "0.33858,0.44151");
          }
        }
      }
    }
  }
}
