library (l1pf_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,20");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3026,92.16");
  }
  type ("lsu_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("l1pf") {
    area : 12704.406;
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
    pin("apb_clk") {
      direction : input;
      clock : true;
      capacitance : 1.5;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
          values("121.4,128.9");
        }
        cell_fall(template_1) {
          values("120.8,128.0");
        }
      }
    }
    pin("apb_pready") {
      direction : output;
      capacitance : 0.3026;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
          values("95.2,180.4");
        }
        cell_fall(template_2) {
          values("157.3,296.1");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 5.2;
    }
    bus("lsu_addr") {
      bus_type : lsu_addr;
      direction : input;
      pin("lsu_addr[1]") {
        direction : input;
        capacitance : 0.91;
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(template_1) {
            values("52.6,60.3");
          }
          fall_constraint(template_1) {
            values("55.9,62.8");
          }
        }
      }
      pin("lsu_addr[0]") {
        direction : input;
        capacitance : 0.88;
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(template_1) {
            values("-20.7,-25.1");
          }
          fall_constraint(template_1) {
            values("-23.5,-27.9");
          }
        }
      }
    }
  }
}
