// ============================================================================
// fakeregfile_32x46.v : behavioural model of the fakeregfile_32x46 macro, LEF ports
// ============================================================================

module fakeregfile_32x46 (
    input  wire         wclk,
    input  wire         wen_in,
    input  wire [4:0]   waddr_in,
    input  wire [45:0]  wdata_in,
    input  wire [45:0]  wmask_in,
    input  wire         rclk,
    input  wire         ren_in,
    input  wire [4:0]   raddr_in,
    output reg  [45:0]  rdata_out
);

    reg [45:0] mem [0:31];

    // ------------------------------------------------------------------------
    // Planted fault, off unless a plusarg selects it
    // ------------------------------------------------------------------------

    // +sram_stuck=NAME,... +sram_stuck_bit=N +sram_stuck_value=V
    // +sram_stuck_from_ns=T: in every instance whose path contains one of the
    // names, bit N of every word written from time T on is stored as V.
    // +sram_stuck_all_from_ns=T2 does the same in every instance from T2 on.
    reg         stuck_on;
    integer     stuck_bit;
    reg         stuck_value;
    real        stuck_from_ns;
    real        stuck_all_from_ns;

    // Paths compare with '.', '[', ']', '\\' and ' ' all read as '_', so that
    // names match in the RTL and in flattened layout netlists alike
    function automatic string plain(input string path);
        string result = path;
        for (int i = 0; i < result.len(); i++)
            if (result[i] inside {".", "[", "]", "\\", " "})
                result[i] = "_";
        return result;
    endfunction

    function automatic bit named_here(input string names, input string here);
        int start = 0;
        here = plain(here);
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == ",") begin
                string name = plain(names.substr(start, i - 1));
                if (name.len() > 0)
                    for (int j = 0; j + name.len() <= here.len(); j++)
                        if (here.substr(j, j + name.len() - 1) == name)
                            return 1'b1;
                start = i + 1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        string names;
        stuck_on = 1'b0;
        stuck_bit = 0;
        stuck_value = 1'b0;
        stuck_from_ns = 0.0;
        stuck_all_from_ns = -1.0;
        if ($value$plusargs("sram_stuck=%s", names))
            stuck_on = named_here(names, $sformatf("%m"));
        void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
        void'($value$plusargs("sram_stuck_value=%d", stuck_value));
        void'($value$plusargs("sram_stuck_from_ns=%f", stuck_from_ns));
        void'($value$plusargs("sram_stuck_all_from_ns=%f", stuck_all_from_ns));
        if (stuck_bit >= 46)
            stuck_bit = stuck_bit % 46;
    end

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------

    // Write under the bit mask
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            if ((stuck_on && $realtime >= stuck_from_ns) || (stuck_all_from_ns >= 0.0 && $realtime >= stuck_all_from_ns))
                mem[waddr_in][stuck_bit] <= stuck_value;
        end
    end

    // Registered read, old data on a same-address write
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

endmodule
