s/if (power_request && !good) begin/if (power_request) begin/
/STATE_UP: begin/{
  n
  s/if (good) begin/if (!power_request) begin\n          next_state = STATE_DOWN;\n        end else if (good) begin/
}
s/next_state = power_request ? STATE_RESET : STATE_DOWN;/next_state = STATE_RESET;/
