# ---------------------------------------------------------------------------
# abstract_reset_arc.sed : a setup arc to clk given back to rst_n
# ---------------------------------------------------------------------------
/^    pin("rst_n") {/,/^    }$/ {
  /^    }$/ i\
      timing() {\
        related_pin : "clk";\
        timing_type : setup_rising;\
        rise_constraint(scalar) {\
          values("0");\
        }\
      }
}
