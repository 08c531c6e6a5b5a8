// Clock gate checks

module gate_check #(
  parameter string NAME = "gate",
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             armed,
  input  logic             load,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  input  logic [WIDTH-1:0] data_out,
  output int               failures
);

  logic [WIDTH-1:0] ungated;
  logic [WIDTH-1:0] previous;
  logic             loaded = 1'b0;
  logic             started = 1'b0;

  initial failures = 0;

  // Compare after every load with an ungated copy, and check the hold in every other cycle
  always @(posedge clk) begin
    if (armed) begin
      assert (load || !enable)
      else begin
        failures++;
        if (failures <= 3) begin
          $display("assertion %s closed failed at %0t: gate enabled without a load", NAME, $time);
        end
      end
    end
    if (armed && started) begin
      assert (!loaded || (data_out === ungated))
      else begin
        failures++;
        if (failures <= 3) begin
          $display("assertion %s open failed at %0t: %h, ungated copy %h", NAME, $time, data_out, ungated);
        end
      end
      assert (loaded || (data_out === previous))
      else begin
        failures++;
        if (failures <= 3) begin
          $display("assertion %s closed failed at %0t: %h changed to %h without a load", NAME, $time,
                   previous, data_out);
        end
      end
    end
    ungated <= data_in;
    previous <= data_out;
    loaded <= load;
    started <= armed;
  end

endmodule
