# the active value of weight entry 5 without its reset, loading the shadow at every edge of the gated clock
/^        active_value <= VALUE_RESET;$/d
/^        active_value <= shadow_value;$/d
/^    assign cfg_weight_value\[k\*6 +: 6\] = active_value;$/i\
    if (k == 5) begin : lost_reset\
      always_ff @(posedge weight_active_clk) begin\
        active_value <= shadow_value;\
      end\
    end else begin : kept_reset\
      always_ff @(posedge weight_active_clk or negedge rst_n) begin\
        if (!rst_n) begin\
          active_value <= VALUE_RESET;\
        end else begin\
          active_value <= shadow_value;\
        end\
      end\
    end\

