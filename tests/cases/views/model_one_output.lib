library (vdsp_case) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }

  cell ("vdsp") {
    area : 1.0
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
    pin("irq") {
      direction : output;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("600.00000,610.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("20.00000,30.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("590.00000,600.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("18.00000,28.00000");
        }
      }
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
  }

}
